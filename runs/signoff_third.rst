.. ============================================================================
.. signoff_third.rst : runs R5 to R8, D4 to D6 and K2, sign-off of release 1.1
.. ============================================================================

=======================================================================
Runs R5 to R8, D4 to D6 and K2: sign-off and release of 1.1
=======================================================================

1  Run R5
=========

R5 is ``make signoff`` in a clean clone of commit 3c12493, with ``build/``
linked to an empty folder under ``/var/cache``. It rebuilt every stage with
eight threads and ran the sign-off command on four cores with ``--record``.
The command reported two failing checks after 1,889 s, while DRC was still
running, and the run was stopped there, so DRC, the project checks and the
record of ``runs/signoff.csv`` were not reached. Its layout up to the
routing stage is that of L6 with the fixed chain tail
(``layout_fourth.rst``).

The failing lines of the report were::

    FAIL  slack        30 of 36 items passed
          fail hold/func/SS: -0.009957 ns (at least 0), desc_data[24] to u_pool_sched.incoming_address_q[0]$_DFF_P_/D; 1 of 67985 endpoints miss
          fail hold/func/FF: -0.002945 ns (at least 0), desc_data[24] to u_pool_sched.incoming_address_q[0]$_DFF_P_/D; 1 of 67985 endpoints miss
    FAIL  ir           1 of 2 items passed
          fail drop/VDD: 3.0464 % (at most 3), 21.3 mV at clkbuf_leaf_1130_core_clk (235.737, 86.67)

Every other check that ran passed: size, structure, placement, grid, design,
crossings, equivalence, coverage, bench, LVS, parasitics, electrical,
corners, power, macros, RTL, exceptions, constraints, clocks and SDC.

The hold miss is one input path. The sign-off command times the port
against its reference register (``u_soft_read.merge_sum[64]``, 306.6 ps at
SS), and the port buffer ``input6`` stands next to the capture flop, whose
clock arrives at 349.1 ps. The next worst hold path had +2.9 ps. The router
had seen the path met.

The drop miss is at the rail end beside pair 3's posterior macro that run P1
traced in R3 (``ir_trace.rst``). The row stops at the halo 3.2 um short of
the first via stack of VDD. In R5 that end carried the macro clock buffer
``macro_clock_buffer_12`` (27 uW at TT) at its far end and a row of fifteen
BUFx4 leaf repeaters (11 to 13 uW each). The cells around that end differ from
R3's from the tree stage on, and the drop rose from R3's 2.88% to 3.05%.

The figures of R5 that its report and the project's scripts give are listed
in the following table, against R3.

=================================  ===================  ===================
Figure                             R3                   R5
=================================  ===================  ===================
Setup WNS at SS (sign-off)         +38.4 ps             +8.1 ps
Hold WNS (sign-off)                +9.8 ps at FF        -10.0 ps at SS
Static drop at TT, VDD and VSS     2.88% and 2.34%      3.05% and 2.22%
Power on the workload at TT        245.7 mW             242.6 mW
Placed cells                       146,573              139,262
Hold buffers, all                  12,574               5,620
Hold buffers, scan shift           9,711                2,005
Hold buffers, register to reg.     2,137                2,145
Hold buffers, ports                614                  1,257
Hold buffers, macro inputs         80                   105
Hold buffers, other                32                   108
Register latency at SS, min-max    324.6 to 435.3 ps    324.6 to 437.0 ps
Register latency at SS, mean       350.9 ps             350.5 ps
Register spread at SS              110.7 ps             112.4 ps
Port registers from the mean       -21.8/+13.4 ps       -19.5/+16.3 ps
Wire length                        2.77 m               2.77 m
=================================  ===================  ===================

The hold buffers, clock figures and placed cells come from ``make
hold-buffers``, ``make clock-report`` and ``make cell-kinds`` run on R5's
``7_finish.odb`` and SPEF in a folder of their own after the run was
stopped.

2  The mend
===========

Commit 22cc6bd mends both misses in the ECO stage, on the routed database,
so that everything up to routing stays as in R5. ``eco/edits.tcl`` puts a
BUFx2 in front of ``u_pool_sched.incoming_address_q[0]/D`` and keeps it from
removal, and moves each of the 17 macro clock buffers 5 um into its
channel, past the first via stack of the row end. The ECO stage now locks
only cells that neither changed master nor moved, so that the moved buffers
are legalized. On a copy of R5's routed database (run E1) the stage
rerouted 266 nets and ended with no router violation.

The sign-off command's slack and drop checks on E1's finished layout
(``signoff run --only slack,ir``, its own output folder) both passed:

=================================  ===================  ===================
Figure                             R5                   E1
=================================  ===================  ===================
Setup WNS (sign-off)               +8.1 ps at SS        +4.9 ps
Hold WNS (sign-off)                -10.0 ps at SS       +2.7 ps
Static drop at TT, VDD             3.05%                2.48%
Static drop at TT, VSS             2.22%                2.19%
=================================  ===================  ===================

The worst VDD point is still the same rail end, now at 17.4 mV, and the
worst VSS point the rail end beside pair 1's level macro at (38.7, 97.2) um.
Both rails then lie under the 2.5% aim. The setup and hold margins are thin:
the ECO stage repairs hold to 0 ps on the router's own extraction, and the
moved buffers lengthen the macros' clock wires by about 5 um.

3  Run R6
=========

R6 is ``make signoff`` in a clean clone of commit 22cc6bd, set up as R5. Its
layout is E1's, byte for byte (the same ``7_finish.def``). The whole make
target took 79 minutes. The sign-off command's verdict::

    SIGNOFF PASS ldpc_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_iteration_cycles=2816 bench_codeword_interval_cycles=10670 bench_decoders=2
             bench_decoder_busy_pct=98.8 synth_cells=1.0626e+05 die_area_um2=1.0942e+05
             core_area_um2=1.0654e+05 cell_area_um2=22121 wire_length_um=2.769e+06 power_mw=242.63
             period_ns=0.7092 setup_slack_ns=0.004855 hold_slack_ns=0.00266 timed_endpoints=1.3666e+05
             exceptions=10 excepted_endpoints=236 max_delays_ns=10.709 decoder_cycles_per_codeword=21340

DRC ran on the default draw of 219 of the die's 1,092 windows with no judged
marker. ``runs/signoff.csv`` is the file that R6 wrote with ``--record``.

The project checks did not all pass, so R6 does not sign release 1.1 off.
The scan shift check failed on six chains::

    scan_shift: FAIL chain 0: odd number of inverters between u_xbar.g_pair[0].u_pair.level_write_data_q[3]$_DFF_P_ and scan_out[0]
    scan_shift: FAIL chain 0: 101 of 101 samples wrong (0 unknown), first at cycle 2123, expected length 2123, inversion 1; observed length 2123, inversion 0
    scan_shift: FAIL, 12 errors, 5 s

Chains 0, 3, 8, 10, 14 and 15 shift their full length but with the opposite
polarity at ``scan_out``. The tail fix of 3c12493 stops the walk back from
the port at the first net that logic shares. Where that net is driven by an
inverter behind the old last flop, the part of the tail that moves to the new
last flop leaves that inverter behind, and the chain's polarity flips. The
other project checks of R6 ran and passed: the clock report at three
corners (register spread 114.0 ps at SS, mean 350.7 ps), the read-back of
every view and the hold-buffer count (5,627, 2,006 of them on shift links).

The scan check was written for this block (``scripts/scan_shift``), and the
miss was found by it, not by the sign-off command, which does not trace
chains. The fix (next commit) counts the inverters between the old last
flop and the shared net, and gives the new tail an inverter of its own where
that count is odd.

4  Run R7
=========

R7 is ``make signoff`` in a clean clone of commit 100a0f1, set up as R5, on
the layout of commit 00d178c (the later commits change run records only).
A first start at 844c7dc stopped in the finishing stage when the build disk
was full (ODB-0172), and was started again after old build folders were
removed. R7 ended in SIGNOFF PASS (27 checks passed, seven not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record), and every project check
passed, the scan shift through all 16 chains among them (exit 0). Its
figures: setup WNS +34.1 ps at SS, hold WNS +11.6 ps, power 244.5 mW on the
workload at TT, DRC with no judged marker on the default draw of 219 of
1,092 windows, static drop 2.48% on VDD and 2.19% on VSS at TT, SLVT share
17.1%. Its project checks read a register spread at SS of 107.2 ps (325.8
to 433.1 ps, mean 351.6 ps, port registers -21.8/+12.6 ps of the mean) and
5,125 hold buffers: 2,285 on shift links, 2,016 register to register, 702
at ports, 91 at macro inputs and 31 other. Its placed cells are 138,753.
``runs/signoff.csv`` is the file that R7 wrote. The release run of its
layout is R8 (section 5), and the further DRC draws are D4 to D6
(section 6).

The placed cells of R7's finished layout by unit, drawn from its
``7_finish.def`` by ``scripts/floorplan_picture.py``:

.. image:: layout_r7.png
   :width: 600

5  Run R8, the release run
===========================

R8 is ``signoff run --release`` on four cores in the project folder at
commit 9cb6919, with ``build/`` linked to R7's build folder. The commits
after 100a0f1 up to 9cb6919 change run records, the README and a picture
only, so R7's layout and views are those that 9cb6919 builds::

    signoff run -j 4 --release --out OUT signoff/ldpc_pool.toml

It ended in SIGNOFF PASS after 78 min 38 s. The verdict and figures lines
of its report were::

    figures: bench_iteration_cycles=2816 bench_codeword_interval_cycles=10670 bench_decoders=2
      bench_decoder_busy_pct=98.8 synth_cells=1.0626e+05 die_area_um2=1.0942e+05
      core_area_um2=1.0654e+05 cell_area_um2=22168 wire_length_um=2.802e+06 power_mw=244.49
      period_ns=0.7092 setup_slack_ns=0.034079 hold_slack_ns=0.011629 timed_endpoints=1.3666e+05
      exceptions=10 excepted_endpoints=236 max_delays_ns=10.709 decoder_cycles_per_codeword=21340
    SIGNOFF PASS ldpc_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars 29 checks passed, the lock check among them (it
applies in the project folder, where R7's clean clone had no locked copy to
compare), and the record check found all 20 figures within their bounds of
``runs/signoff.csv``. Five were not applicable: nothing is frozen, the kit
has no antenna rules, no view is listed as rebuilt, no macro is a hardened
block, and no fault is listed. ``signoff/pending`` is empty. Its DRC ran on
the default draw, the same 219 windows as R7's, with no judged marker.

6  DRC draws D4 to D6
=====================

D4, D5 and D6 are ``signoff run --only drc`` with seeds 21, 22 and 23 on two
cores each, each with its own output folder, on R7's layout at commit
9cb6919, while R8 ran::

    signoff run -j 2 --only drc --seed 21 --out OUT signoff/ldpc_pool.toml

Each passed with no judged marker on 219 windows, in 61, 56 and 54 minutes.
``scripts/drc_windows.py`` counted the windows of R7's default draw, R8 and
the three draws, given in the following table.

=====  ====  ===========  =============  ==================
Run    Seed  Windows      New windows    Judged markers
=====  ====  ===========  =============  ==================
R7     none  219          219            0
R8     none  219          0              0
D4     21    219          148            0
D5     22    219          82             0
D6     23    219          83             0
=====  ====  ===========  =============  ==================

Four draws checked 532 of the die's 1,092 windows with no judged marker. R3's
four draws checked 558 of 1,131 on release 1.0's layout
(``layout_third.rst``). The rest of the die was not checked, and the SRAMs
are black boxes.

7  Results against R3
=====================

Release 1.1 (R7's layout, released by R8) against release 1.0 (R3) is given
in the following table.

=================================  ===================  ===================
Figure                             R3 (1.0)             R7 and R8 (1.1)
=================================  ===================  ===================
Placed cells                       146,573              138,753
Hold buffers                       12,574               5,125
Hold buffers on shift links        9,711                2,285
Register to register, ports,       2,137, 614, 80, 32   2,016, 702, 91, 31
macro inputs, other
Register latency at SS, mean       350.9 ps             351.6 ps
Register spread at SS              110.7 ps             107.2 ps
Static drop at TT, VDD / VSS       2.88% / 2.34%        2.48% / 2.19%
Power on the workload at TT        245.7 mW             244.5 mW
Setup WNS at SS                    +38.4 ps             +34.1 ps
Hold WNS                           +9.8 ps              +11.6 ps
SLVT share                         12.9%                17.1%
DRC windows, judged markers        558 of 1,131, 0      532 of 1,092, 0
=================================  ===================  ===================

8  Cells by kind (K2)
=====================

K2 is ``make cell-kinds THREADS=4`` at commit f772a58 on a copy of R7's
build folder, the count of K1 (``cells_r3.rst``) on R7's final database. The
two counts are given in the following table.

====================================  ========  ========  ========
Kind                                  R3 (K1)   R7 (K2)   Change
====================================  ========  ========  ========
Registers (all scan flops)            32,015    32,015    0
Scan-flop output inverters            21,680    21,830    +150
Clock tree                            3,823     3,823     0
Hold buffers                          12,574    5,125     -7,449
Setup repair buffers                  15,282    15,138    -144
Electrical repair buffers             1,812     1,739     -73
Port buffers                          614       614       0
Scan-enable buffer tree               2,517     2,516     -1
Other logic                           56,256    55,953    -303
Placed cells                          146,573   138,753   -7,820
Taps                                  12,588    12,588    0
Fill and decap                        238,909   239,138   +229
====================================  ========  ========  ========

The hold buffers account for the whole saving. Of the other logic, the cells
that repair remapped fell from 1,928 to 1,184 and the buffers and inverters
from 9,059 to 8,801, while the gates rose from 45,064 to 45,763.
