.. ============================================================================
.. fold_first.rst : runs F1 to F3, N1, N2 and B8, checks of the fold
.. ============================================================================

=======================================================================
Runs F1 to F3, N1, N2 and B8: equivalence, netlist clears and mutants
=======================================================================

1  Equivalence of the fold (F1 to F3)
=====================================

Commit 34b50aa folds release 1.2's counter clear into the RTL, and commit
ceb66c6 declares the crossbar's one-bit pair stages packed. Neither change
may alter the function. ``make rtl-equiv`` proves the RTL of the working tree
equal to the RTL of a commit given as ``REF_COMMIT``. The reference is taken
from that commit with ``git archive`` into the build folder, and where the
commit holds ``eco/rtl.patch`` the patch is applied to the copy, so that
``REF_COMMIT=154a66d`` gives release 1.2's RTL: that commit's ``rtl/`` with
its patch. The RTL under test is synthesized with every register kept and
proved against the reference in the mode of the netlist check, from both
resets, with ``core_clk`` and ``ring_clk`` named, ``scan_en`` held at 0 and
the 17 SRAM macros as boxes compared at their pins. Only a proof passes. An
undecided proof or a time-out of the 1,800 s budget fails the target.
``RTL_EQUIV_FILE`` puts one file in place of the RTL file of its name, and
``RTL_EQUIV_UNIT`` takes the register file or the crossbar alone.

Every run was made at commit 3f9ac1c, whose RTL is that of ceb66c6, with
four threads. F1 needs the RTL of 34b50aa, which differs from the working
tree only in ``rtl/xbar.sv``. That file was written from 34b50aa
(``git show 34b50aa:rtl/xbar.sv``) and given as ``RTL_EQUIV_FILE``, and
every file of the resulting list was compared with 34b50aa's byte for
byte. The commands were::

    make rtl-equiv REF_COMMIT=154a66d RTL_EQUIV_FILE=build/ldpc_pool/at_34b50aa/xbar.sv \
      RTL_EQUIV_WORK=build/ldpc_pool/rtl_equiv/f1 THREADS=4
    make rtl-equiv REF_COMMIT=34b50aa RTL_EQUIV_WORK=build/ldpc_pool/rtl_equiv/f2 THREADS=4
    make rtl-equiv-bad REF_COMMIT=34b50aa THREADS=4
    make rtl-equiv-bad REF_COMMIT=34b50aa RTL_EQUIV_BAD_UNIT=ldpc_pool THREADS=4
    make rtl-equiv REF_COMMIT=154a66d RTL_EQUIV_UNIT=regfile THREADS=4
    make rtl-equiv REF_COMMIT=34b50aa RTL_EQUIV_UNIT=xbar THREADS=4

The results are given in the following table. Time is the wall clock of
the make command, which includes the reference and the synthesis. The
checker's verdict lines are kept in ``tools/logs/rtl_equivalence.txt``.

=====  ===============================  ===============  =========  ===================================  =======
Run    RTL under test                   Reference        Unit       Verdict                              Time
=====  ===============================  ===============  =========  ===================================  =======
F1     34b50aa                          154a66d with     ldpc_pool  equivalent, 351 outputs and          39 s
                                        its patch                   4,151 macro pins compared
F2     ceb66c6                          34b50aa          ldpc_pool  equivalent, 351 outputs and          37 s
                                                                    4,151 macro pins compared
F3     ceb66c6, register file without   34b50aa          regfile    different at ``access_read_data``,   8 s
       clears (``no_clear``)                                        204 registers differ
F3     the same                         34b50aa          ldpc_pool  no answer (budget spent at           1,373 s
                                                                    1,356 s), 204 registers differ
F1     34b50aa's register file          154a66d with     regfile    equivalent, 261 outputs              3 s
                                        its patch
F2     ceb66c6                          34b50aa          xbar       equivalent, 2,893 outputs and        15 s
                                                                    3,204 macro pins compared
=====  ===============================  ===============  =========  ===================================  =======

F1 and F2 proved the whole block, so the unit proofs of the last two rows
are a second listing only. F1 confirms that 34b50aa's register file is
release 1.2's patched one, as the commit states. F2 shows that the packed
declarations of ceb66c6 leave the crossbar's function as it was. In both
proofs the reference holds unknown values where an array can be read past
its end (the register file's staged LLR table, the scheduler's output offer
and the circulant lookup's bank tables), and an unknown of the reference may
take any value in the design under test there, as in the netlist check. None
of these reads lies in the lines that 34b50aa or ceb66c6 changed.

F3 is the bad input of the check: the working tree with the copy of the
register file from ``make clear-arms`` whose seven clear selects are tied
low. On the whole block the checker paired the registers and named the 204
counter registers (RECEIVED to STALE at 32 bits each, ITERATION_MAX at 12)
as the points that differ, but it found no trace before its search budget
ran out, so the run ended without an answer and the target failed on it, as
an undecided proof must. On the register file alone it found the difference
in 6 s, at ``access_read_data[1]`` in frame 32 of its trace. ``make
rtl-equiv-bad`` therefore runs on the register file by default and passes
only on a difference::

    rtl-equiv-bad: the copy without clears differs, as it must

2  Clear run on the final netlist (N1, N2)
==========================================

The clear run of the bench (``+test=clear``) had run only on the RTL, since
sign-off's gate-level checks leave the extra benches out. ``make
check-clear-gate`` runs it on the final netlist of the build, or on the
netlist given as ``GATE_NETLIST``, in the four-state simulator without the
cells' timing blocks. The netlist starts from X. The cell models are those
of the scan shift simulation, written by ``scripts/gate_files`` through the
same code, with the SRAM models of ``tb/models``. The probe
``tb/counter_clear_probe.sv`` binds into module ``regfile``, which the flat
netlist lacks, so it is left out, and the bench's own read-backs after each
clear decide. Both seeds of the sign-off extra bench are run. The second
seed's random start of the registers has no counterpart here, because every
register starts unknown.

Both runs were made at commit 3f9ac1c with four threads::

    make check-clear-gate GATE_NETLIST=/var/cache/ldpc/r9/build/ldpc_pool_eco/7_finish.v THREADS=4
    make check-clear-gate GATE_NETLIST=/var/cache/ldpc/r9/build/ldpc_pool/7_finish.v THREADS=4

The results are given in the following table.

=====  ==============================  =====  =========================================  ======
Run    Netlist                         Seed   Result                                     Time
=====  ==============================  =====  =========================================  ======
N1     release 1.2, final (R9's ECO    1      BENCH PASS, 96 clears, 21 read-backs       16 s
       layout)                                exact and 75 bounded, 287,920 core cycles
N1     (same netlist)                  2      BENCH PASS, 96 clears, 277,892 core        15 s
                                              cycles
N2     release 1.1, final (R9's base   1      BENCH FAIL at the first read-back after    8 s
       layout), no clear                      a clear, ten mismatches
=====  ==============================  =====  =========================================  ======

The whole N1 command took 31 s. N1's first seed gives the same counts as the
clear run on the RTL (``make check-clear``, 7 s), 659 ring accesses and
287,920 core cycles::

    run clear: 659 ring accesses, 4 answered status 3, 73 stale packets, 287920 core cycles
    run clear: 96 counter clears, 4 cut by a core reset, 7 with a commit pending; 21 read-backs exact, 75 bounded
    BENCH PASS

N2 fails on the first counter read after its clear, with the same line as
the clear run on the RTL without clears (run C1, path shortened)::

    run clear: RECEIVED reads 3, 2 to 2 events since its clear
    ERROR: tb/ldpc_pool_tb.sv:400: RECEIVED reads 3 after its clear, with 2 to 2 events since

No unknown value reached a check in either run, although every flop of the
netlist starts unknown and the ASAP7 flops have no reset pin: the resets
that the bench drives reach the registers through logic, and no run failed
for an unknown value. N2 is not a make target, because release 1.1's netlist is
not built by this commit: the run is recorded here as the check's bad input.

3  Mutants and coverage on the base configuration (B8)
======================================================

Since commit 34b50aa the clear run is an extra bench of the base
configuration, beside ``tb/queue_gate_reset_tb.sv``. The sign-off command's
design, bench, coverage and mutants checks were run at commit ceb66c6 with
four jobs::

    signoff run signoff/ldpc_pool.toml -j 4 --only design,bench,coverage,mutants --out OUT

Every check passed, in 8 min 18 s of wall clock::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  coverage     6 of 6 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 496 s
    SIGNOFF PARTIAL ldpc_pool (not signed off): 4 passed; not run: lock, gatesim, ...

Line coverage is 100% (1,258 of 1,258) and branch coverage 99.5% (431 of
433). The two branches left uncovered are the arms that count an event in
the clearing cycle of ITERATIONS and ITERATION_MAX (``rtl/regfile.sv``,
lines 315 and 320, ``done_q`` and ``mark_q`` true in a clear). The coverage
data of each bench shows that the clear run alone reaches the other seven
clear arms: the clear selects of RECEIVED, CONVERGED, FAILED, REQUESTED and
STALE (lines 309 to 313, 6 to 138 clearing cycles each over both seeds) and
the clearing blocks of ITERATIONS and ITERATION_MAX without an event (12 and
8 cycles). The design's own bench reaches none of them, and alone it gives
99.7% of lines and 97.5% of branches. The register-file clear bench
(run U1) covers the two open arms, but it is a project check outside
sign-off's count.

The mutants check drew 30 mutants and 20 control mutants and caught 28 and
20 (93.3% and 100%). By the design's own bench alone it catches 90.0% and
100%: mutant 12 (soft-read queue 0's gate reset) is caught by the queue
gate bench's second seed and not by the design's own bench. The survivors
are 10 (ring node state) and 21 (spare check-row bit), the same as in the
earlier B8 and in M2 (``eco_first.rst``), and argued in
``bench_third.rst``. Two mutants lie in the register file, and neither in
the clear logic:

- 7: ``requested_q[2]`` stuck at 1 at the input of REQUESTED's adder (line
  312), on the counting arm of that counter's clear select, caught by run
  dr2;
- 102 (control): ``access_ack`` inverted (line 110), caught by run dr2.

No mutant of the draw lands on the clear decode (lines 161 to 167) or on a
clear select, so no clear mutant survives, and no catch of the draw is
credited to the clear run. The figures before and after the fold are given
in the following table.

=========================  ==========================  ==========================  ==========================
Figure                     Base, before the fold       ECO configuration           Base, after the fold
                           (e7e1866, earlier B8)       (759c881, B7 and M2)        (ceb66c6, B8)
=========================  ==========================  ==========================  ==========================
Extra benches              queue gate                  queue gate, clear run       queue gate, clear run
Lines                      not run                     100% (1,258 of 1,258)       100% (1,258 of 1,258)
Branches                   not run                     99.5% (431 of 433)          99.5% (431 of 433)
Mutants, all               28 of 30 (93.3%)            28 of 30 (93.3%)            28 of 30 (93.3%)
Mutants, control           20 of 20                    20 of 20                    20 of 20
Survivors                  10, 21                      10, 21                      10, 21
=========================  ==========================  ==========================  ==========================

The earlier B8 is the base configuration's mutant run of
``eco_first.rst``, made before the fold.

4  Times
========

The following table gives the wall clock of each new target at four
threads, for planning CI.

=========================================  ===========
Target                                     Time
=========================================  ===========
``rtl-equiv``, whole block                 37 to 39 s
``rtl-equiv``, register file or crossbar   3 to 15 s
``rtl-equiv-bad`` (register file)          8 s
``check-clear-gate``, both seeds           31 s
=========================================  ===========

The bad run on the whole block took 1,373 s before it ended without an
answer, and an earlier run of the same job, before the target was committed,
1,299 s.

5  Not checked
==============

- The whole block gave no answer on the bad input of the equivalence check.
  Its difference was shown on the register file alone.
- The equivalence check compares the synthesized RTL under test with the
  reference, so a synthesis fault on the same path as an RTL change could
  hide it. Both proofs hold ``scan_en`` at 0 and leave glitches and
  crossings unchecked, as the netlist check does.
- The clear run on a netlist runs without timing and without the register
  file probe, so the clears performed inside the core are not counted there.
- N1 and N2 ran on release 1.2's and release 1.1's netlists. No netlist of
  the folded RTL exists until release 1.3's layout is built, and the clear
  run on it is then ``make check-clear-gate``.
- No clear mutant was drawn, so the mutants check says nothing about the
  clear logic. The two clearing-cycle arms of ITERATIONS and ITERATION_MAX
  stay uncovered in sign-off's count.
