.. ============================================================================
.. eco_first.rst : runs of the counter-clear ECO, from patch to checks
.. ============================================================================

===========================================================================
Runs P1, P2, E2 to E5, T4, Q1, B6, B7, M1, M2 and C1: the counter-clear ECO
===========================================================================

1  Patch and its synthesis
==========================

Release 1.2 makes a write to any of the seven counters clear it
(interface specification, section 8.1). The change is ``eco/rtl.patch`` on
the register file, applied by ``make eco-sources`` to a copy of the RTL under
``build/eco``, and synthesized there by the same script as release 1.1. The
registers whose next state the patch changes are listed in
``eco/registers.txt``: RECEIVED, CONVERGED, FAILED, REQUESTED, ITERATIONS and
STALE (32 bits each) and ITERATION_MAX (12 bits), 204 registers in all.
``scripts/eco_cones.py`` follows each one's D pin back through the patched
netlist to register outputs, macro outputs and input ports, and counts the
cells of release 1.1's final netlist that feed only those D pins.

The first form of the patch (P1, commit 533cae6) zeroed the counter ahead of
its adder. Synthesis then merged the clear into each carry chain, and the
cone held 855 cells. The second form (P2, commit b729476) selects the clear
after the adder, which keeps the adders of release 1.1 and gives 721 cells.
Both syntheses keep all 32,015 registers under their names and
report the clock met by their own estimate (0 ps and 3 ps to spare).

=====================================  ==========  ==========
Figure                                 P1          P2
=====================================  ==========  ==========
Synthesized cells                      106,295     105,336
Cone cells of the 204 registers        855         721
Cone nets                              859         725
Cone leaves (register outputs)         243         243
Cells of R7's layout freed             669         669
=====================================  ==========  ==========

The figures for the goals of ``signoff/ldpc_pool_eco.toml`` come from P2
before any layout run: at most 669 cells removed, and at most 871 added,
which is the cone of 721 and a repair share of 20.7% (150 cells). That share
is release 1.1's: 15,138 setup repair, 1,739 electrical repair and 5,125 hold
cells (K2) against 106,274 synthesized cells (R7). No cell may move and no
start cell may change size.

2  ECO stage
============

The stage ``flow/8_eco.tcl`` reads release 1.1's final database, removes its
fill, creates the cone's cells and nets under new names, moves each changed
register's D pin onto its new cone, and removes the cells that no longer
drive anything. Each new cell starts at the mean place of the cells it
connects to and is legalized with every start cell locked. Repair then works
on the new cells and on the nets whose pins changed, with every start cell
and every other net held. The changed nets lose their wires and are routed
again, and finishing fills the rows and writes the final views.

E2 to E4 were stopped or not taken. Their causes are given below, with the
figures of E5, which was taken.

=====  ======  =============================================  ===========  ============  ===================
Run    Cone    Parasitics and holds during repair             Setup (ps)   Start cells   Outcome
                                                              after        moved
=====  ======  =============================================  ===========  ============  ===================
E2     855     extracted, start cells held                    -64.7        1             stopped
E3     721     extracted, start cells held                    -118.6       0             routed, not taken
E4     721     placement estimate, start cells held           +18.6        8             not taken
E5     721     placement estimate, start cells and their      -4.5 (1)     0             taken
               unchanged nets held
=====  ======  =============================================  ===========  ============  ===================

(1) At ``u_soft_read.merge_sum[116]``, a path that E5 does not touch and
that sign-off passes. The estimate of the start nets differs from their
extraction there.

On the start database's extracted parasitics (E2, E3) the repair only
resized cells and stopped with the counters' carry chains 65 to 119 ps
short. The extracted nets of the cone's leaves still held the wires to the
removed cells, and the changed registers' clocks arrive about 60 ps before
those of the event registers that launch into them. On placement estimates
the repair also rebuilt logic and buffered, but in E4 it reached start nets
that the estimate shows late (crossbar read paths) and moved eight start
cells. E5 holds every unchanged net as well, so only the cone and the nets
that changed pins are repaired. The changed nets take estimates there, and
the router's incremental routing then replaces them.

The stage's own log of E5 (commit 8766d3f)::

    ECO: 390496 cells at the start, 16 with no load
    ECO: 721 cone cells created, 204 registers moved
    ECO: 669 dead cells removed
    worst slack max -230.56
    [INFO RSZ-0040] Inserted 140 buffers.
    [INFO RSZ-0051] Resized 766 instances: 125 up, 0 up match, 141 down, 500 VT
    worst slack max -4.51
    worst slack min 11.55
    ECO: 853 cells added, 669 removed, 0 start cells moved
    ECO: 1107 nets rerouted
    ECO: 0 router violations

Of the 853 cells added, 670 are cone cells (the rest of the 721 were merged
by the repair's rebuilds), 65 come from those rebuilds and 118 are repair
buffers. No hold buffer was needed. Detailed routing of the changed nets took
2.5 s.

3  Sign-off checks on E5 (T4)
=============================

The ECO configuration's checks that need no bench were run on E5's finished
layout at commit 37af4a3, in four runs of ``signoff run --only``. Every one
passed. The frozen check first failed on the 669 removed cells, which
``signoff/ldpc_pool_eco.removed.toml`` now lists under ``except``. It is
written by ``scripts/eco_except.py`` from the stage's list, and ``make
eco-except`` fails when a rebuilt layout removes other cells (``make
eco-except-bad`` shows it failing on a list with one cell left out)::

    FAIL  frozen       5 of 6 items passed, 226 s
          fail placement: 669 changes: _120288_ (removed), _120289_ (removed), ...
    PASS  frozen       7 of 7 items passed, 195 s
          note: placement: frozen.except allows 669 changes

The figures of T4 against R7 are given in the following table.

=================================  ===================  ===================
Figure                             R7                   E5 (T4)
=================================  ===================  ===================
Cells added, removed (frozen)      n/a                  853, 669
Cells resized, moved (frozen)      n/a                  0, 0
Nets rerouted (frozen)             n/a                  1,843
Setup WNS at SS                    +34.1 ps             +34.1 ps
Hold WNS                           +11.6 ps at FF       +11.9 ps at FF
Clock skew (sign-off, clocks)      103.4 ps             103.1 ps
Static drop at TT, VDD and VSS     2.48% and 2.19%      2.48% and 2.19%
Power on the workload at TT        244.5 mW             244.5 mW
Wire length                        2,802,025 um         2,808,027 um
Cell area                          22,168 um2           22,180 um2
DRC (219 windows)                  0 judged markers     0 judged markers
=================================  ===================  ===================

The frozen check counts 1,843 rerouted nets where the stage destroyed the
wires of 1,107, because the router also moves the wires of neighbouring
nets. Equivalence of E5's final netlist with the patched synthesis
(``equiv``) and with the patched RTL (``rtl``, 21 of 100,769 points on
random runs, all in the scheduler and none in the register file), LVS,
routing, grid, macros, crossings, electrical, clocks and the constraint
checks passed.

4  Equivalence by the project's checker (Q1)
============================================

``make eco-equiv`` wrote the netlist of E5's final database and proved it
equal to a reference of the patched RTL, with scan_en held at 0 and the
scan outputs taken off::

    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 17

5  Benches and mutants (B6, B7, M1, M2, C1, U1)
===============================================

The patched bench, ``eco/tb.patch``, adds the run ``+test=clear`` and a
probe bound into the register file (``counter_clear_probe.sv`` in the
patched copy). The design file may hold twelve runs at most, and the bench
there may not reach inside the design, so the run stands on the ECO
configuration's extra bench list (seed 1, and seed 2 from a random start),
where the coverage and mutants checks run it and the bench, gate-level and
release checks do not. ``make check-clear`` runs it in the four-state
simulator on the patched RTL in 7 s, and ``make check-clear-bad`` shows it
failing on the unpatched RTL::

    ERROR: build/eco/tb/ldpc_pool_tb.sv:400: RECEIVED reads 3 after its clear, with 2 to 2 events since

A run makes 96 clears, four of them cut by a core reset and seven with a
commit pending. In C1 the probe counts 97 clears performed in the core, one
more than the bench counts as sent. A clear cut by a core reset can be
performed before the reset and again when repeated, but the difference was
not traced to a clear. RECEIVED, REQUESTED and STALE are read back exactly, and
CONVERGED, FAILED, ITERATIONS and ITERATION_MAX within bounds, since their
events fall inside the decoders. A sweep of stale packets across STALE
clears gives one to three events in a clearing cycle, and the run fails
without one. Copies of the register file that drop the clearing-cycle event
of ITERATIONS, ITERATION_MAX or CONVERGED still pass, because no run meets
those events in a clearing cycle: an access reaches the core only at
ring-clock steps, 10 ns apart, and a decoder's done comes once a pass.

After R9, the patched bench gained a register-file clear
bench (``regfile_clear_tb.sv`` in the patched copy, commit f7a34d0). It
drives the patched register file alone on one clock, with its access
handshake and its event inputs, so that each counter's event can be put at
any cycle around its clearing cycle: two and one cycles before it, in it,
and one and two after, with another counter's event in the same cycle. After
each of the 35 clears it reads all seven counters back against a model. Run
U1 (commit 259a086, ``make check-clear-unit`` and ``make
check-clear-unit-bad``; repeated at b1ef959, where the Makefile takes the
copies' names from the script, with the same output) passed, and the bench failed on each of the seven
copies of the patched register file that drop one counter's clearing-cycle
event (``scripts/clear_arms.py``) and on the unpatched one::

    received: RECEIVED reads 0 after a clear with its event 0 cycles from the clearing cycle, expected 1
    iterations: ITERATIONS reads 0 after a clear with its event 0 cycles from the clearing cycle, expected 5
    iteration_max: ITERATION_MAX reads 0 after a clear with its event 0 cycles from the clearing cycle, expected 324
    unpatched: RECEIVED reads 4 after a clear with its event -2 cycles from the clearing cycle, expected 0

(four of the eight lines; CONVERGED, FAILED, REQUESTED and STALE read 0
where 1 was expected). Sign-off's extra benches are benches of the block's
top, so this one is a project check only: it is not in sign-off's coverage
or mutants checks, and sign-off's runs R9 and R11 did not run it.

Mutant 12 of release 1.1 ties soft-read queue 0's gate reset low. The bench
``tb/queue_gate_reset_tb.sv``, on the extra bench list of both
configurations, checks in every cycle of a core reset that each clock gate
is enabled, and catches it (seed 2 run). The runs and their verdicts are
given in the following table.

=====  =============  ==========================================  ========================================
Run    Config.        Checks                                      Result
=====  =============  ==========================================  ========================================
B6     ECO            design, bench                               pass, 16 of 16 items
B7     ECO            coverage                                    pass, lines 100% (1,258 of 1,258),
                                                                  branches 99.5% (431 of 433)
M1     base           mutants                                     pass, 28 of 30 (93.3%), control 20 of 20
M2     ECO            mutants                                     pass, 28 of 30 (93.3%), control 20 of 20
C1     ECO            ``make check-clear``, ``check-clear-bad``   BENCH PASS, and fails on the old RTL
U1     ECO            ``make check-clear-unit``,                  BENCH PASS (35 clears, 7 with the event
                      ``check-clear-unit-bad``                    in the clearing cycle), and fails on
                                                                  each of 8 copies
=====  =============  ==========================================  ========================================

The two uncovered branches of B7 are the clearing-cycle arms of the
ITERATIONS and ITERATION_MAX clears. U1 runs both, outside sign-off's count. By the design's own bench alone, which
is what binds at a release, both mutant draws catch 90.0% and the control
draw 100%. The survivors are 10 (ring node state, argued unreachable from
the ports since the stuck bit only makes an answer register load again
before it is read) and 21 (spare check-row bit). M2's draw puts one mutant on
a patched line (the kept adder of REQUESTED), and dr2 catches it. No mutant
of that draw lands on the clear decode or its selects.

6  Not checked here
===================

The gate-level runs of the ECO configuration belong to its whole run
(``signoff_fourth.rst``), and the clear run never runs on a netlist. T4
drew the default 219 DRC windows only.
