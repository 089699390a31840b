.. ============================================================================
.. signoff_fourth.rst : runs R9, R10, R11 and K3, sign-off of release 1.2
.. ============================================================================

======================================================
Runs R9, R10, R11 and K3: sign-off and release of 1.2
======================================================

1  Run R9
=========

R9 is ``make signoff`` in a clean clone of commit ab0a627, with ``build/``
linked to an empty folder under ``/var/cache``. It rebuilt release 1.1's
layout with eight threads, applied the ECO (patches, patched synthesis,
stage ``8_eco``, finishing and views), checked the removed cells against
``signoff/ldpc_pool_eco.removed.toml``, and ran the sign-off command with
``--record`` on the ECO configuration and on the base configuration side by
side, two jobs each, on cores 7 to 14 and 0 to 6. The whole run
took 201 min 23 s, of which the two sign-off runs took 189 min side by side.
DRC on 219 windows was the last check of each, at about one window a minute
while the mutants check held the other job.

Both sign-off runs ended in SIGNOFF PASS, but make then stopped before the
project checks: the recipe printed the two verdicts with ``tail -3`` on two
files, which tail refuses. Commit ffa6902 writes ``tail -n 3`` and makes the
checks a target of their own, ``make project-checks``, which then ran in
R9's clone, pulled to ffa6902, on R9's build (4 min 35 s). Every project
check passed on the ECO's layout: SLVT share (17.2%), floorplan and scan
structure, pin order, clock report at three corners, the scan shift through
all 16 chains, the four-state and random-start reset runs, the read-back of
every view, the hold-buffer count, the equivalence of the final netlist with
the patched RTL (EQUIVALENT) and the counter-clear run (BENCH PASS). The
clone's ``runs/signoff.csv``, written by both runs, is committed as
81ee558.

The rebuilt layouts are byte-identical with the layouts of the earlier
runs: release 1.1's final DEF with R7's, and the ECO's final DEF with E5's
(``eco_first.rst``). The stage removed the same 669 cells::

    eco_except: ok, 669 removed cells as committed

The verdicts were::

    SIGNOFF PASS ldpc_pool_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project folder, and
the record check only writes in a run with ``--record``. The ECO
configuration's frozen check::

    PASS  frozen       7 of 7 items passed, 519 s
          note: placement: frozen.except allows 669 changes

Its report gives 853 cells added, 669 removed, none resized or moved and
1,843 nets rerouted, within the goals of at most 871 added, 669 removed and
none resized or moved.

The figures of R9 are given in the following table, against R7. The base
configuration's figures equal R7's, since its layout is R7's byte for byte.

=================================  ===================  ===================
Figure                             R7 (release 1.1)     R9, ECO layout
=================================  ===================  ===================
Cells added, removed (frozen)      n/a                  853, 669
Cells resized, moved (frozen)      n/a                  0, 0
Nets rerouted (frozen)             n/a                  1,843
Placed cells                       138,753              138,937
Synthesized cells                  106,257              105,319 (patched)
Setup WNS at SS                    +34.1 ps             +34.1 ps
Hold WNS at FF                     +11.6 ps             +11.9 ps
Clock skew (clocks check)          103.4 ps             103.1 ps
Register spread at SS (report)     107.2 ps             106.9 ps
Static drop at TT, VDD and VSS     2.48% and 2.19%      2.48% and 2.19%
Power on the workload at TT        244.5 mW             244.5 mW
Cell area                          22,168 um2           22,180 um2
Wire length                        2,802,025 um         2,808,027 um
DRC (219 windows)                  0 judged markers     0 judged markers
Coverage, lines and branches       100%, 100%           100%, 99.5%
Mutants, all and control           90%, 100%            93.3%, 100%
Hold buffers                       5,125                5,125
=================================  ===================  ===================

Coverage and mutants of R9 count the extra benches. By the design's own
bench alone, which the release bars take, the ECO configuration reads 99.7%
of lines, 97.5% of branches and 90.0% of the mutants. The base
configuration's mutant draw now catches mutant 12 through the gate bench
(93.3% against R7's 90%).

Equivalence of the ECO's final netlist with the patched synthesis
(``equiv``) and with the patched RTL (``rtl``) passed in the sign-off run,
and the project's own checker proved it equal to the patched RTL in the
project checks. The DRC draw covered the same 219 windows as R7's default
draw, so release 1.2's layout has 219 of the die's 1,092 windows checked.
The gate-level runs passed on the patched synthesis and on the ECO's final
netlist, the clear run excepted, which stands on the extra bench list.



2  Run R10
==========

R10 is ``signoff run -j 4 --release`` on the ECO configuration in the project
folder at commit 81ee558, with ``build/`` linked to R9's build folder. It
started after R9's sign-off runs had ended and its figures were committed.
It did not end. The checks that had ended when work stopped, 50 minutes
in, were::

    PASS  lock size placement structure grid design bench coverage crossings frozen equiv lvs
          electrical parasitics slack corners macros power exceptions constrained clocks sdc rtl
    N/A   rebuilt antenna

IR drop, routing, the gate-level runs, mutants and DRC were still running,
and DRC had read 33 of its 219 windows, at about one a minute, since the
other long checks held three of the four jobs. The coverage bar was met by
the design's own bench alone at the release, as R9 had read (99.7% of lines,
97.5% of branches). The release run of 1.2 has to be repeated.

3  Run R11 (release)
====================

R11 is ``signoff run -j 10 --release`` on the ECO configuration in the
project folder at commit 154a66d, with ``build/`` linked to R9's build
folder and its own output folder. The commits from ab0a627 to 154a66d change
no input of a layout stage: the Makefile's sign-off, CI and check recipes,
the bench patch by one new file (the register-file clear bench, run U1 in
``eco_first.rst``), the script of that check, run records and documents. So
R9's layout is the layout that 154a66d builds. CI1, ``.ci/run`` from a clean
clone of 8aac187 with an empty HOME (whose layout inputs are those of
154a66d), bore this out: its ``7_finish.def`` of release 1.1 and of the ECO
and its patched synthesis are byte for byte R9's (same SHA-256). R11 took
53 min 37 s; with ten jobs DRC ran several windows side by side (three
deck runs were seen at once) and ended after 2,565 s, against about three
hours at two jobs in R9. The last lines of its log::

    PASS  drc          3 of 3 items passed, 2565 s
    PASS  routing      5 of 5 items passed, 3165 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldpc_pool_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed (0 of 67 locked files missing or changed, no pending
row), ``signoff/pending`` was empty, and the record check found all 20
figures equal to R9's in ``runs/signoff.csv``. Under the release bars, which
count the design's own bench alone, the figures were:

=================================  ====================================================
Check                              R11
=================================  ====================================================
frozen                             853 cells added, 669 removed, 0 resized, 0 moved,
                                   1,843 nets rerouted
goals                              cells moved 0 (at most 0), resized 0 (0), removed 669
                                   (669), added 853 (871)
slack                              setup +34.1 ps at SS, hold +11.9 ps at FF
ir                                 VDD 2.479%, VSS 2.187% (at most 3%)
power                              244.5 mW on the workload at TT
drc                                219 of 1,092 windows, no judged marker
coverage                           lines 99.68% (1,254 of 1,258), branches 97.46%
                                   (422 of 433)
mutants                            28 of 30 (93.3%), control 20 of 20; survivors 10
                                   and 21; mutant 12 set aside and redrawn
=================================  ====================================================

Under the release bars the mutants check counts the design's bench alone,
which does not catch mutant 12 (soft-read queue 0's gate enable held in
reset; R9 caught it by ``tb/queue_gate_reset_tb.sv``, an extra bench). The
command set it aside by its rule for mutants that change only a RAM's idle
pins, unused reads, the order of words or scan mode, without a proof, and
drew another, which was caught. The uncovered lines and branches are the clear selects of the register
file, which only the extra clear run reaches, and the clearing-cycle arms of
ITERATIONS and ITERATION_MAX (section 5 of ``eco_first.rst``). Release 1.2
is commit 154a66d.

4  Cells of the ECO's layout (K3)
=================================

``make cell-kinds`` on the ECO's final database (the same DEF as R9's)
counts its cells by kind, against release 1.1's (K2), in the following
table.

=================================  ==========  ==========  ========
Kind                               K2 (R7)     K3 (R9)     Change
=================================  ==========  ==========  ========
Registers (all scan flops)         32,015      32,015      0
Scan-flop output inverters         21,830      21,857      +27
Clock tree                         3,823       3,823       0
Hold buffers                       5,125       5,125       0
Setup repair (rebufferN)           15,138      15,241      +103
Electrical repair (load_slewN)     1,739       1,739       0
Port buffers                       614         614         0
Scan-enable buffer tree            2,516       2,516       0
Other logic                        55,953      56,007      +54
Placed cells                       138,753     138,937     +184
=================================  ==========  ==========  ========

The net gain of 184 cells is the 853 added less the 669 removed. The ECO's
repair buffers count as setup repair, its rebuilt logic (remapN) and cone
cells as other logic, and the cone's inverters on register outputs as
scan-flop output inverters.

