.. ============================================================================
.. signoff_fifth.rst : runs R12, R13, Q2, D7 to D9 and K4, sign-off of release 1.3
.. ============================================================================

===============================================================
Runs R12, R13, Q2, D7 to D9 and K4: sign-off and release of 1.3
===============================================================

1  Run R12
==========

R12 is ``make signoff`` in a clean clone of commit 1b2aa77, with ``build/``
linked to an empty folder under ``/var/cache``. It synthesized the folded
RTL, built the layout with eight threads, ran the sign-off command with ten
jobs and ``--record``, and then the project checks. The whole target took
83 minutes. Its final DEF is byte for byte that of L19
(``clock_first.rst``). The sign-off command's verdict::

    SIGNOFF PASS ldpc_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_iteration_cycles=2816 bench_codeword_interval_cycles=10670 bench_decoders=2
             bench_decoder_busy_pct=98.8 synth_cells=1.055e+05 die_area_um2=1.0942e+05
             core_area_um2=1.0654e+05 cell_area_um2=22659 wire_length_um=2.8221e+06 power_mw=257.87
             period_ns=0.7092 setup_slack_ns=0.015549 hold_slack_ns=0.006476 ...

The lock check is not applicable in a clone outside the project folder; the
release run R13 ran it. The register check passed without the former
``[[retimed]]`` entry, with the crossbar's pair stages declared packed. Every
project check passed but one: SLVT share (21.1%), floorplan and scan
structure (16 chains, ``scan_en`` at all 32,015 flops and 362 gates), pin
order, clock report at three corners, the scan shift through all 16 chains,
the four-state and random-start reset runs, the read-back of every view
(within 1.6 ps of the flat block), the hold-buffer count, the counter-clear
run on the RTL, the register-file clear bench and the counter-clear run on
the final netlist (``make check-clear-gate``, both seeds). The project's own
equivalence of the final netlist with the RTL (``make equiv``) ended without
an answer::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 879 s;
    no-proof no relation between the registers was found

The same job had proved release 1.2's final netlist, and it proved the
netlist of R12's placed database (no copied gates) in seconds. With
``cloned_gates: allow`` it again ended without an answer after 900 s. The
clock stage's 335 gate copies leave the checker no relation between the
RTL's registers and those behind the copies (9,721 registers without a
partner). Commit ef97e8e splits ``make equiv`` in two proofs, the RTL
against the synthesized netlist and the synthesized netlist against the
layout's with registers paired by name and copied gates allowed. Run Q2 is
that target on R12's build at ef97e8e, 82 s in all::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, ...
             cloned_gates: allow (copies of a clock gate are taken to power up alike) ...

The second proof ended without an answer (exit 2) on a copy of the final
netlist with one NAND2 turned into a NOR2, with 28 points listed as
different. The sign-off command's equiv and rtl checks had passed in R12.

The following table gives R12's figures against R9's, release 1.2's whole
run.

=====================================  ===================  ===================
Figure                                 R9 (release 1.2)     R12 (release 1.3)
=====================================  ===================  ===================
Register latency at SS, mean           351.6 ps             396.2 ps
Register latency at SS, min to max     326.1 to 433.1 ps    371.1 to 407.9 ps
Register spread at SS (TT, FF)         106.9 ps             36.8 (40.3, 46.4) ps
Port registers from the mean, SS       -20.4 to +12.6 ps    -21.0 to +6.6 ps
SRAMs ahead of the register mean, SS   39.1 ps              35.4 ps
Hold buffers (on scan shift)           5,125 (2,285)        3,819 (1,933)
Setup WNS at SS                        +34.1 ps             +15.5 ps
Hold WNS at FF                         +11.9 ps             +6.5 ps
Static IR drop at TT, VDD and VSS      2.48%, 2.19%         1.44%, 1.43%
Power on the workload at TT            244.5 mW             257.9 mW
Placed cells                           138,937              138,068
Clock tree cells (K3, K4)              3,823                5,213
SLVT share                             17.2%                21.1%
Synthesized cells                      105,319 (patched)    105,500
Coverage, lines and branches           100%, 99.5%          100%, 99.5%
Mutants, all and control               28 of 30, 20 of 20   28 of 30, 20 of 20
=====================================  ===================  ===================

The worst setup path at SS is the input port ``desc_data[56]`` to
``u_pool_sched.incoming_address_q[32]``. Its budget counts from the
reference register's clock arrival, 397.6 ps late at SS, and the capture
register's arrives 341.1 ps early: the two clock paths share only the root
and the port. Hold asks for the same gap, so the path carries three hold
buffers (146 ps) that setup pays. The worst hold path at FF is
``u_check_store.request_data_q[9]`` to
``g_decoder[1].g_used.u_decoder.g_lane[25].u_lane.old_min1_q[1]`` in one
region: the launch register hangs on the region's tap and the capture
register on a copy of the decoder's gate, whose branch arrives 50 ps later
at FF although the two are balanced at SS.

K4 is ``make cell-kinds`` on R12's final database (the same DEF as L19):
32,015 scan flops, 23,048 scan-flop output inverters, 5,213 clock cells
(4,834 tree buffers, 362 gates and 17 macro clock buffers), 3,819 hold
buffers, 17,414 setup and electrical repair buffers, 616 port buffers,
2,409 scan-enable buffers and 53,534 other logic cells.

2  Run R13
==========

R13 is ``signoff run -j 9 --release`` in the project folder at commit
ef97e8e, with ``build/`` linked to R12's build folder. The commits from
1b2aa77 to ef97e8e change run records, documents, pictures, the Makefile's
check recipes and the tools' recipes of the project checks. No layout script,
setting or constraint changed, but ``tools/tools.mk``, which gained the
recipe of the layout netlist's equivalence, is a listed input of every
layout stage, so ``make`` at ef97e8e runs the stages again, with the same
commands. That rebuild was not compared with R12's layout, which R13 signed
off. A first
start at commit 8f43602 was stopped after 35 minutes, every check passed so
far, when the project's equivalence check was mended (section 1). R13 took
43 minutes. The last lines of its log::

    PASS  drc          3 of 3 items passed, 2181 s
    PASS  routing      5 of 5 items passed, 2550 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldpc_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed (the locked limits and testbench unchanged), and the
record check found all 20 figures equal to those that R12 wrote to
``runs/signoff.csv``. Under the release bars, which count the design's own
bench alone, coverage is 99.68% of lines and 97.46% of branches (the
counter clears' arms, which only the clear run and the register-file bench
reach) and the mutants check caught 27 of 30 (90%, survivors 10, 12 and 21)
and 20 of 20 control mutants. ``signoff/pending`` is empty.

3  DRC draws D7 to D9
=====================

D7, D8 and D9 are ``signoff run --only drc`` with seeds 31, 32 and 33, each
with its own output folder. D7 (three jobs) and D8 (three jobs) ran in the
project folder on L19's build, whose final DEF is R12's byte for byte and
whose GDS holds the same layout (KLayout's layout comparison found them
equal, the files differing only in their time stamps). D9 (four jobs) ran
on R12's build. Each passed with no judged marker on 219 windows, in 2,863,
2,142 and 1,915 s::

    signoff run -j 3 --only drc --seed 31 --out OUT signoff/ldpc_pool.toml

``scripts/drc_windows.py`` counted the windows of R12's default draw and the
three draws, and with ``--def`` those that hold wiring of a clock net and of
the core clock trunk (the nets with the trunk's non-default rule), given in
the following table.

=====  ====  ===========  =============  ==================
Run    Seed  Windows      New windows    Judged markers
=====  ====  ===========  =============  ==================
R12    none  219          219            0
D7     31    219          151            0
D8     32    219          90             0
D9     33    219          74             0
=====  ====  ===========  =============  ==================

Four draws checked 534 of the die's 1,092 windows with no judged marker,
against 219 on release 1.2's layout and 532 on release 1.1's. Of the 534,
466 hold clock wiring and 240 the trunk's wide M6 and M7 wires. The rest
of the die was not checked, and the SRAMs are black boxes. The count of
``drc_windows.py`` stops with an error on a DEF without routed clock nets
(the placed DEF).
