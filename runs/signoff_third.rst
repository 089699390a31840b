.. ============================================================================
.. signoff_third.rst : runs R5 and R6, sign-off of release 1.1
.. ============================================================================

==========================================
Runs R5 and R6: sign-off of release 1.1
==========================================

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
