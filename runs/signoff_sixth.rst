.. ============================================================================
.. signoff_sixth.rst : runs RB1, R14, R15, D10 to D12 and CI2, release 1.4
.. ============================================================================

=====================================================================
Runs RB1, R14, R15, D10 to D12 and CI2: sign-off and release of 1.4
=====================================================================

1  Run RB1: release 1.3 built again
===================================

Release 1.3 (commit ef97e8e) was signed off on R12's layout, built at
1b2aa77. ``tools/tools.mk``, an input of every layout stage, gained a
recipe between the two commits, so ``make`` at ef97e8e runs every stage
again. RB1 is ``make final`` in a clean clone of ef97e8e with ``build/``
linked to an empty folder under ``/var/cache``, with eight threads. It took
8 minutes from synthesis to the final DEF. Every file that the stages write
came out byte for byte equal to R12's: the synthesized netlist, the DEF of
every stage from the floorplan to the finished layout, the final netlist,
the SPEF and the LEF. The GDS differs only in the dates of its library and
structure records (311 records); KLayout's layout comparison found the two
equal in cells, shapes, instances and layers. Release 1.3 therefore builds
from its commit to R12's layout.

2  Run R14
==========

R14 is ``make signoff`` in a clean clone of commit 84d3133, with ``build/``
linked to an empty folder under ``/var/cache``. It synthesized the RTL,
built the layout with eight threads (the new closing stage 6_close
included), ran the sign-off command with ten jobs and ``--record``, and
then the project checks. The whole target took 69 minutes, the sign-off
command 46 of them. ``runs/signoff.csv`` held only its header at that
commit, so R14 wrote every row afresh, for the block's one level. The
verdict::

    SIGNOFF PASS ldpc_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_iteration_cycles=2816 bench_codeword_interval_cycles=10670 bench_decoders=2
             bench_decoder_busy_pct=98.8 synth_cells=1.055e+05 die_area_um2=1.0942e+05
             core_area_um2=1.0654e+05 cell_area_um2=22248 wire_length_um=2.8098e+06 power_mw=247.16
             period_ns=0.7092 setup_slack_ns=0.023586 hold_slack_ns=0.003097 ...

Every project check passed: SLVT share (19.2%), floorplan and scan
structure, pin order, the clock report at three corners, the scan shift
through all 16 chains, the four-state and random-start reset runs, the
read-back of every view (within 1.6 ps of the flat block), the hold-buffer
count, both equivalence proofs, the counter-clear run on the RTL, the
register-file clear bench and the counter-clear run on the final netlist
(both seeds). The two proofs of ``make equiv``::

    equiv: build/ldpc_pool/1_synth.v against the RTL
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...
    equiv: build/ldpc_pool/equiv_layout/layout.v against build/ldpc_pool/1_synth.v
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

The closing stage found one setup miss on the router's timer (-12.5 ps) and
mended it by two resizes, and added 164 hold buffers to its 2 ps margin.
After it, the views stage's own session read setup at +12.8 ps at SS and
hold at +4.9 ps at FF, against sign-off's +23.6 and +3.1 ps: the setup gap
was 10.8 ps on R14 against the 33.1 ps that X9's worst path had shown, so
the 5 ps margin did not reach +34.1 ps at sign-off.
The worst paths at sign-off, with the clock path that each pair of
registers shares, are these:

- Setup at SS, +23.6 ps: ``u_soft_read.arrive_levels[205]`` to
  ``u_soft_read.merge_sum[268]``, in one region, behind two copies of
  different gates (the return and merge gates). The two clock paths share
  the root, the spine, the end node, ``clock_node_1`` and
  ``clock_node_1_3``, 236 ps of the launch path, and part at the gate
  copies' pads: in the derated timing the launch arrives 55 ps after the
  capture, and the reconvergence credit is 30.0 ps.
- Hold at FF, +3.1 ps: ``u_xbar.g_pair[5].u_pair.posterior_write_data_q[82]``
  into the write data of pair 5's posterior SRAM. The paths share the root,
  the spine, the end node, ``clock_node_4`` and ``clock_node_4_3`` (189 ps
  of the launch path at FF), then the register takes a tap and a leaf and
  the SRAM its LVT BUFx12f, which comes 24 ps later at FF. The SRAMs'
  40 ps lead is set at SS; at FF it shrinks to 19.9 ps (review row CT7).

Two clock paths of R14, read on its final database and SPEF at SS with the
router's timer (the arrival at each cell; the session's script was not
kept in the project), show what sets the latency. To a register of pair 1's
channel the path runs root, spine, end node, two pads, ``clock_node_2``,
one pad, ``clock_node_2_0``, one pad, the tap ``channel_5_6`` (input at
330.3 ps) and a leaf, 392.1 ps at the register, with about 118 ps of pads.
To a register of pair 4's channel it runs root, spine, end node,
``clock_node_4``, one pad, ``clock_node_4_4``, two pads, the tap
``channel_10_5`` (input at 333.1 ps, about 93 ps of it pads) and a leaf,
392.0 ps. The farthest branch would thus reach its tap about 90 ps before
the latest point; the latest registers are those that the clock stage
padded on placement estimates and routing made later.

The following table gives R14's figures against R12's and R9's, the whole
runs of releases 1.3 and 1.2.

=====================================  ===================  ===================  ===================
Figure                                 R9 (release 1.2)     R12 (release 1.3)    R14 (release 1.4)
=====================================  ===================  ===================  ===================
Setup WNS at SS (ps)                   +34.1                +15.5                +23.6
Hold WNS at FF (ps)                    +11.9                +6.5                 +3.1
Insertion delay at SS, mean (ps)       351.6                396.2                387.9
Earliest to latest at SS (ps)          326.1 to 433.1       371.1 to 407.9       365.7 to 399.8
Spread at SS, TT, FF (ps)              106.9, n/a, n/a      36.8, 40.3, 46.4     34.1, 31.0, 34.1
Port registers from the mean (ps)      n/a                  -21.0 to +6.6        -15.1 to +6.8
SRAMs ahead of the mean at SS (ps)     39.1                 35.4                 33.0
Pads                                   none                 1,201                1,165
Hold buffers (on shift links)          5,125 (2,285)        3,819 (1,933)        4,049 (2,016)
Power on the workload (mW)             244.5                257.9                247.2
Clock network (mW)                     31.7                 43.1                 34.5
Static IR drop, VDD and VSS            2.48%, 2.19%         1.44%, 1.43%         1.44%, 1.43%
Placed cells                           138,937              138,068              138,475
SLVT share                             17.2%                21.1%                19.2%
Synthesized cells                      105,319              105,500              105,500
=====================================  ===================  ===================  ===================

The clock network is the sign-off power report's clock figure; R12's comes
from the report of its release run R13, on R12's layout.
``scripts/clock_power.py`` sums the same report by kind of cell and gives
the same totals (43.10 and 34.49 mW), split as the integration notes show;
it stops with an error on a report with an unreadable power figure. The
spread at TT and FF was not reported for R9.

3  Run R15
==========

R15 is ``signoff run -j 9 --release`` in the project folder at commit
a9d029c, with ``build/`` linked to R14's build folder and its own output
folder. The commits from 84d3133 to a9d029c change run records, documents,
pictures and the picture script only, and no input of a layout stage, so
R14's layout is the one that a9d029c builds.

R15 ran from 13:09 to 13:55 (46 minutes). During the run, later commits
changed only the project's documents in the same folder. It ended in
SIGNOFF PASS with 29 checks passed under the release bars, the lock and
record checks among them, nothing open, and ``signoff/pending`` empty. The
record check found all 20 figures equal to those that R14 wrote to
``runs/signoff.csv``. The last lines of its log::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldpc_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars, which leave out the extra benches, the mutants
check caught 27 of 30 (90%, survivors 10, 12 and 21) and 20 of 20 control
mutants, and coverage is 99.68% of lines and 97.46% of branches (the
counter clears' arms, which only the clear run and the register-file bench
reach), as in R13. R14, with the extra benches, caught 28 of 30 and covered
100% of lines and 99.54% of branches. Release 1.4 is commit a9d029c, and
its hand-off views are R14's.

4  DRC draws D10 to D12
=======================

D10, D11 and D12 are ``signoff run -j 3 --only drc`` with seeds 31, 32 and
33 in R14's clean clone, each with its own output folder, as D7 to D9 were
on R12's layout::

    signoff run -j 3 --only drc --seed 31 --out OUT signoff/ldpc_pool.toml

Each passed with no judged marker on 219 windows, in 2,679, 2,526 and
2,648 s, beside other runs. ``scripts/drc_windows.py`` counted the windows
of R14's default draw and the three draws, and with ``--def`` those that
hold wiring of a clock net and of the core clock trunk (the nets with the
trunk's non-default rule), given in the following table.

=====  ====  ===========  =============  ==================
Run    Seed  Windows      New windows    Judged markers
=====  ====  ===========  =============  ==================
R14    none  219          219            0
D10    31    219          150            0
D11    32    219          91             0
D12    33    219          74             0
=====  ====  ===========  =============  ==================

Four draws checked 534 of the die's 1,092 windows with no judged marker,
as many as on R12's layout. Of the 534, 465 hold clock wiring and 326 the
trunk's wires (R12: 466 and 240). The rest of the die was not checked, and
the SRAMs are black boxes.

5  Run CI2
==========

CI2 is ``.ci/run`` in a clean clone of commit f31b29e, whose build inputs
are those of 84d3133, run with an empty HOME (the script then makes a
folder of its own) and alone on the machine. It runs the RTL half (the
sign-off command's lock, design, bench, coverage and mutants checks, the
clear runs and their bad runs) beside the layout half (synthesis and the
layout through detailed routing with ten threads, the slack gate, the
sign-off command's early check, the floorplan check, the project scripts
on bad inputs and both equivalence proofs). It passed in 711 s, against
919 s for the same recipe at 3e661d5 in CI. The lock check is not
applicable in a clone outside the project folder.
