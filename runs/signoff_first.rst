.. ============================================================================
.. signoff_first.rst : runs R1 and R2, whole sign-off runs
.. ============================================================================

=======================================
Runs R1 and R2: whole sign-off runs
=======================================

1  Runs
=======

Each run is ``make signoff THREADS=8`` in a fresh clone with an empty HOME,
which rebuilds synthesis and every layout stage and then runs ``signoff run
-j 4 --record`` and the project's own checks. R1 is commit e0caaf5, the layout
of L4 without the ECO stage. R2 is commit aadc23a, with the ECO stage, the
crossing and constant-output entries and the retimed registers. R2's flow
stages had their inputs at commit 845a8e0, and the clone was brought forward
to aadc23a before the sign-off step, which changed only the sign-off
configuration.

2  R1
=====

R1 was stopped by hand after 3,367 s so that R2 could run alone, because two
whole runs do not fit in memory together. By then it had given the following:

::

    FAIL  structure    6 of 7 items passed, 112 s
          fail constant_output: 10 constant outputs not listed under [[allow]] what = "constant_output": req_data[14], ...
    FAIL  crossings    1 of 2 items passed, 251 s
          fail unlisted/func: 59 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.u_sync.stage1_q ...
    FAIL  electrical   7 of 13 items passed, 1735 s
    FAIL  rtl          5 of 6 items passed, 3120 s
          fail registers: 48 of 32125 registers' next states differ from the RTL: u_xbar.g_pair[0].u_pair.level_enable_q, ...

Size, placement, design, grid, coverage, equivalence, bench, parasitics,
power, slack, corners, LVS, IR drop, exceptions, constraints, clocks, SDC and
macros passed. The structure and crossing failures were missing entries in
the configuration: the request bits 23:14 are zero by the interface
specification, and the reset synchronizers, the register-access handshake
and its held data had no crossing entry. The register check failed on the
crossbar's pair enable and write stages, which synthesis builds from other
registers of equal value, while the equivalence check passed. The
electrical failure was the six slew misses of T3, which the ECO stage mends.
DRC, routing, antennas, gate-level simulation, mutants and goals had not
reported.

3  R2
=====

R2's flow placed, routed and passed its ECO stage with no router violation.
The sign-off checks that had reported when this record was written are given
in the following table.

==============  ======================  ==========
Check           Result                  Time (s)
==============  ======================  ==========
size            pass, 2 of 2            36
structure       pass, 7 of 7            80
placement       pass, 4 of 4            91
design          pass, 14 of 14          113
crossings       pass, 8 of 8            269
equiv           pass, 6 of 6            273
grid            pass, 7 of 7            483
coverage        pass, 6 of 6            510
bench           pass, 16 of 16          827
electrical      pass, 13 of 13          1,564
parasitics      pass, 3 of 3            1,567
slack           pass, 36 of 36          1,576
corners         pass, 11 of 11          1,578
power           pass, 4 of 4            1,803
lvs             pass, 7 of 7            1,824
macros          pass, 15 of 15          1,828
rtl             pass, 7 of 7            2,512
==============  ======================  ==========

The IR-drop analysis of the run reads a worst drop of 15.5 mV on VDD at the
typical corner (0.70 V), 2.22%, against the 3% limit. The DRC check cuts the
layout into 227 windows and takes about two minutes a window on four cores,
so it is the longest check. Its result, and those of the checks not in the
table, were not read for this record.
