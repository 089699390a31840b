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
crossbar's pair enable and write stages, while the equivalence check
passed. The cause was first put down to synthesis building them from other
registers of equal value. Runs A2 and A3 (``analysis_first.rst``) showed
instead that synthesis keeps them all, and that the check reads the RTL's
unpacked one-bit arrays of those stages in reverse order. The
electrical failure was the six slew misses of T3, which the ECO stage mends.
DRC, routing, antennas, gate-level simulation, mutants and goals had not
reported.

3  R2
=====

R2's flow placed, routed and passed its ECO stage with no router violation.
The sign-off run ended in 5,998 s with ``SIGNOFF FAIL``: 26 checks passed and
DRC failed. Lock, frozen, rebuilt, levels, faults and record do not apply to
this run, and ASAP7 has no antenna rules. The checks are given in the
following table.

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
exceptions      pass, 3 of 3            3,265
constrained     pass, 19 of 19          3,266
clocks          pass, 16 of 16          3,267
sdc             pass, 21 of 21          3,268
ir              pass, 2 of 2            3,461
gatesim         pass, 24 of 24          3,892
routing         pass, 5 of 5            4,266
mutants         pass, 2 of 2            5,236
drc             fail, 3 of 4            5,998
goals           pass, 2 of 2            0
==============  ======================  ==========

::

    fail rule/M6.W.2: 12 of 'Max. vertical width of M6 : 640nm' at (304.81, 119.88) in ldpc_pool,
         (307.74, 119.88) in ldpc_pool, (306.27, 125.28) in ldpc_pool and 9 more; stock blocks have none
    note: the deck ran on 227 of the die's 1131 windows; --seed draws others
    note: 328056 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=23785 power_mw=243.91 period_ns=0.7092 setup_slack_ns=0.016722
             hold_slack_ns=0.001257 timed_endpoints=1.3666e+05 decoder_cycles_per_codeword=21340

The twelve markers lie over the posterior macro of pair 5, where the macro
grid's via stacks climb from the macro's M5 straps to the M8 straps. The M6
landing of a stack under a 0.80 um M8 strap is the suspected cause, which the
power-grid stage will have to change. This was not confirmed in the layout.
The DRC deck ran on a sample of 227 of 1,131 windows, so the other windows
are unchecked. The IR-drop analysis reads a worst drop of 15.5 mV on VDD at
the typical corner (0.70 V), 2.22%, against the 3% limit.

Of the project's checks, the SLVT share (15.5% of 155,596 cells), the
floorplan and pin-order check, the clock report, the four-state reset run
and the random-start reset run passed. The scan shift check traced all 16
chains but failed to start the simulator, because its log path was relative
to another folder. With the work folder made absolute (commit 97f5a5b) it
passed on R2's layout: 15 chains of 2,123 or 2,124 flops on ``core_clk`` and
one of 167 on ``ring_clk``, with no mismatch. The clock report at the slow
corner gives ``core_clk`` a latency of 371 to 479 ps (mean 404.7 ps), the port
registers within -27.4 and +6.2 ps of the mean, and the macros 43.1 ps ahead;
at the typical corner the worst clock-pin slew is 58.3 ps.

``runs/signoff.csv`` holds the figures that the run recorded.
