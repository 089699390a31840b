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
B1     b5c9305  sign-off lock, design, bench,     RTL         n/a       n/a         n/a        n/a       n/a    n/a
                mutants
SC1    43c0aca  scan trace and shift, layout of   finish      n/a       n/a         n/a        n/a       n/a    n/a
                L1
B2     6deded0  bench, coverage, mutants and      RTL         n/a       n/a         n/a        n/a       n/a    n/a
                the four-state reset run
=====  =======  ================================  ==========  ========  ==========  =========  ========  =====  ==============

2 Records
=========

- ``synth_sizing.rst``: S1 and S2, the choice of two decoders.
- ``layout_first.rst``: L1, the first layout at full size.
- ``bench_first.rst``: B1, the first sign-off run of the bench and mutants.
- ``scan_first.rst``: SC1, the first scan trace and shift simulation of the
  16 chains.
- ``bench_second.rst``: B2, coverage, the mutant survivors of B1 and the
  four-state reset run.

3 Sign-off runs
===============

T1 is ``signoff run signoff/ldpc_pool.toml --only slack,electrical,clocks`` on
the layout of L1 finished at commit 2e6563c, whose only change to the flow
is the finishing stage's SDC copy, with extracted parasitics at every corner.
Its clocks check had not reported when these figures were taken.

::

    FAIL  electrical   6 of 13 items passed, 778 s
          fail slew/func/SS: 1239 pins over; worst u_regfile.events_q[2]$_SDFF_PP0_/SE 0.9298 ns (at most 0.32)
          fail port_buffers: 29 ports meet logic with no buffer or pad between: core_rst_n, cpl_valid, dec_tready, rd_tready, rd_tvalid and 24 more
    OPEN  slack        34 of 36 items passed, 780 s
          fail setup/func/SS: -0.16526 ns (at least 0), g_decoder[1].g_used.u_decoder.u_messages.u_macro/rd_out[175] to
               g_decoder[1].g_used.u_decoder.g_lane[21].u_lane.posterior_q[6]$_DFF_P_/D; 839 of 61053 endpoints miss, by 20.63 ns in all
          fail setup/func/TT: -0.039578 ns (at least 0), req_ready to u_pool_sched.pool_empty$_SDFF_PP1_/D; 2 of 61053 endpoints miss

Hold passes in both modes at every corner, and shift-mode setup passes. The
worst setup path at SS starts at a message macro, whose typical-only view is
derated by 10%, so its figure is an estimate. The slew misses are on the
scan-enable tree, which the layout buffers for fanout but not for slew at its
leaves.
