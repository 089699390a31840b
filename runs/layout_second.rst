.. ============================================================================
.. layout_second.rst : runs L2 to L4, placement repair and timing closure
.. ============================================================================

==================================================
Runs L2 to L4: repair at placement and RTL timing
==================================================

1  Repair at placement
======================

Run L1 placed the design without setup repair and read -381 ps at the slow
corner. Setup repair was added to the placement stage, and three trials from
the working tree (not committed, RTL of L1) showed what it needs:

=====  ===================================================  ==========  ===========
Trial  Flow at placement                                    WNS (ps)    TNS (ns)
=====  ===================================================  ==========  ===========
P1     port buffers, one round of setup repair               -451        -116.9
P2     two rounds, each legalized and slew-repaired          -350        not read
P3     P2 with the router's repair settings                  -91         -10.1
=====  ===================================================  ==========  ===========

In P1 the repair reported -138 ps, but legalization then moved some of its
repeaters up to 230 um out of the crowded crossbar core. That left x1
inverters driving 36 fF of wire (slews of 570 ps) on the read wires from the
bank pairs to the crossbar's master registers::

    5   35.71  571.39  302.05  621.41 ^ rebuffer28090/Y (INVx1_ASAP7_75t_R)
    1    1.38   44.25  288.90  910.31 ^ _135586_/Y (OA332x1_ASAP7_75t_R)

A second round on the legal placement recovered part of it, but the repair
judged the clock out of reach (more than 10% of the period missed) and
stopped early in both rounds. The router's settings in ``tools/`` let it go on
closing the ends within reach and spend area on it, which gave P3.

2  Run L2: new flow, RTL of L1
==============================

L2 is the flow of commit 0aa776d (P3's placement, port buffers, ``scan_en``
free and untimed in the layout, a tree slew aim of 55 ps) on the RTL of L1.
Sign-off's ``slack``, ``electrical`` and ``clocks`` checks on its finished
layout (run T2) gave:

::

    fail setup/func/SS: -0.046401 ns, req_ready to u_pool_sched.offer_first_q$_DFF_P_/D;
         11 of 61053 endpoints miss, by 0.3306 ns in all
    fail hold/func/FF: -0.006481 ns, u_xbar.pair_posterior_data_q[5][33]$_DFF_P_/QN to
         u_soft_read.g_entry[2].u_entry.levels[174]$_DFF_P_/SI; 5 of 61048 endpoints miss
    fail slew/func/SS: 1 pins over; worst rebuffer44260/Y 0.3268 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.042401 ns (at most 0.03546); 1 of 502 port registers over

The port buffers and the scan-enable slew of T1 (1,239 pins) were gone. The
clock-pin slew at the typical corner passed. The fixes were the RTL changes of
section 3, a hold margin of 15 ps and a slew margin of 20% in repair, and a
skew bound on the tree.

3  RTL timing changes
=====================

The following changes were made for the paths of T1 and L1. None changes a
port's cycle timing except the request port, which now offers a request at
most every other cycle. The crossbar's latencies and the slot table are
unchanged, and the bench's workload figures stayed at 2,816 and 10,670 cycles.

=====================================================  ==================================================
Path (T1 or L1 slack)                                  Change
=====================================================  ==================================================
message macro to lane posterior (-165 ps)              read one cycle earlier into a register per lane
lane v2c to message macro write data (-106 ps)         write data, address and enable registered
code-table lookup (-55 ps)                             one more lookup stage, table in five banks
stop rule inputs (placement)                           mark, clear and budget registered
``req_ready`` to the scheduler (-160 ps)               request output as a register slice
``desc_valid`` to the scheduler (-74 ps)               descriptor fields sampled in every cycle
``rd_tid`` to the soft-read match (-40 ps)             match taken from registers
crossbar read word to the soft-read step (-122 ps)     read words registered, merge sum one cycle later
core reset into soft-read clock-gate enables (-57 ps)  local registered reset copy
crossbar selects and rotator shifts (-75 ps)           one copy a quarter word
=====================================================  ==================================================

Synthesis grew from 94,071 to 106,274 cells and the registers from 28,547 to
about 32,000.

4  Runs L3 and L4
=================

L3 (commit 4908fde) placed at -64 ps and reached -77 ps after the tree, but
global routing left 54 tracks of overflow, one track on each of 57 M3 edges at
the mouth of pair 1's channel, and the stage stopped before detailed routing.
L4 (commit a51d385) takes the 5% derate off M3 for global routing, as M4 to M7
had none, and bounds the tree's skew to 45 ps. The clock-tree limits were
committed while L4's placement ran, and placement does not read them.

======================  =========  =========  =========  =========  =========
Figure                  L2         L3         L4         L4 tree    L4 route
                        placed     placed     placed
======================  =========  =========  =========  =========  =========
WNS (ps)                -74        -64        +15        +1         +27
TNS (ns)                -0.17      -0.17      0          0          0
Hold WNS (ps)           not run    not run    not run    +15        +15
Overflow (tracks)       n/a        n/a        n/a        n/a        1, then 0
Router violations       n/a        n/a        n/a        n/a        0
======================  =========  =========  =========  =========  =========

The figures are the router's own, with estimated parasitics up to global
routing and with extracted ones after it. L2's tree reached -98 ps and its
route -48 ps with 11 tracks of overflow. L4's tree has 372 to 455 ps of
latency on ``core_clk`` (83 ps spread, over the 45 ps bound) and took 11,198
hold buffers at the 15 ps margin. The layout holds 154,499 cells besides
12,588 taps and 17 macros, with 15.4% SLVT.
