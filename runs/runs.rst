====
Runs
====

1 Table
=======

Each row is one run that decided something. Slack is at the slow corner with
the typical-only SRAM views derated by 10%, so it is an estimate. Layout
figures are the router's own timing with estimated parasitics, not sign-off.

=====  =======  ================================  ==========  ========  ==========  =========  ========  =====  ==============
Run    Commit   What                              Stage       WNS (ps)  TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)
=====  =======  ================================  ==========  ========  ==========  =========  ========  =====  ==============
S1     (none)   four decoders, first synthesis    synthesis   -4 est.   not read    not run    n/a       n/a    65,752
S2     8a1e723  two decoders                      synthesis   +4 est.   not read    not run    n/a       n/a    54,966
L1     5c5d8a6  full flow from make               placement   -381      -122.5      not run    n/a       n/a    59,982
L1     5c5d8a6  full flow from make               clock tree  -198      -20.9       +1.3       n/a       n/a    not read
L1     5c5d8a6  full flow from make               route       -182      -48.0       +0.9       2 (GR)    0      not read
B1     5c5d8a6  sign-off lock, design, bench,     RTL         n/a       n/a         n/a        n/a       n/a    n/a
                mutants
=====  =======  ================================  ==========  ========  ==========  =========  ========  =====  ==============

2 Records
=========

- ``synth_sizing.rst``: S1 and S2, the choice of two decoders.
- ``layout_first.rst``: L1, the first layout at full size.
- ``bench_first.rst``: B1, the first sign-off run of the bench and mutants.
