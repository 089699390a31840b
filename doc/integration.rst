.. ============================================================================
.. integration.rst : chip integration notes for the decoder pool
.. ============================================================================

============================================
EUROPA-LDPC decoder pool: integration notes
============================================

1  Block
========

``ldpc_pool`` is a flat hard macro in ASAP7 with 17 SRAM macros at two
decoders (NUM_DECODERS=2). It is signed off at SS, 0.63 V, 100 C with 5% OCV,
and for hold also at FF. It sits south of its flash-channel neighbour, which
abuts its north edge. The controller carries two pools. The die is 389.664 x
280.800 um, fixed at RTL freeze.

These notes describe release 1.4. It is built from the RTL of release 1.3
with a new core clock structure (specification, section 12.2). The outline,
pins, pin order, ports, modes, budgets and register map are those of
release 1.3. The layout is signed off by run R14, ``make signoff`` from a
clean checkout of commit 84d3133 (``runs/signoff_sixth.rst``), and released
by run R15, ``signoff run --release`` at commit a9d029c on R14's layout.
The figures below are those of R14 unless a table names another run.
Releases 1.3 (commit ef97e8e, runs R12 and R13), 1.2 (commit 154a66d, runs
R9 and R11), 1.1 (commit 9cb6919) and 1.0 (commit 2fa0816) are described
by these notes as of their commits. Release 1.5 (commit 8d20186) changes
the constraints, the hand-off SDCs and the closing stage (section 1.2). Its
layout is signed off by run R17, ``make signoff`` from a clean checkout of
commit 2aeaebf, and released by run R18, ``signoff run --release`` at
8d20186 on R17's layout (``runs/signoff_seventh.rst``).

1.1  Changes for the chip in release 1.4
----------------------------------------

Software sees no change, and no pin moved. The chip sees the clock: the
block's registers now arrive 387.9 ps after the ``core_clk`` pin at SS
(release 1.3: 396.2 ps, release 1.2: 351.6 ps), within 34.1 ps of each other
at SS and at FF (36.8 and 46.4 ps), and the SRAMs 33.0 ps ahead of them
(35.4 ps). The chip's tree must therefore reach the block's ``core_clk``
8.3 ps later, against the neighbours' registers, than for release 1.3. The
port budgets are unchanged and still count from the block's registers, and
the timing views' arcs include the new latency, so the port slacks of
section 8 are what the chip sees. They moved by up to 23 ps against release
1.3's: the streams' setup at FF fell from 225.4 to 202.0 ps, and the command
group's setup at SS rose from 21.8 to 25.9 ps.

1.2  Changes for the chip in release 1.5
----------------------------------------

The shift mode now leaves ``scan_en`` free, so that each change of
``scan_en`` between shift and capture is timed to every scan enable and
clock-gate test enable against the 10 ns tester cycle (section 7). Sign-off
of that mode found three scan enables next to the port, behind its first
buffer, 25.1 ps short of hold at FF. The closing stage now times the hold of
``scan_en`` and put two buffers ahead of them, so R17's layout differs from
R14's by those two buffers. The hand-off SDCs are written for each mode and
corner with the clocks propagated and the port budgets as numbers, so they
read alone in any timer (section 2). Pins, ports, budgets and the register
map are unchanged.

2  Hand-off views
=================

``make views``, which ``make finish`` also reaches, builds the views under
``build/ldpc_pool/``. None is committed. The views are given in the following
table.

==================================  ==================================================  ===================================
View                                Produced by                                         Read back (R14 and earlier runs)
==================================  ==================================================  ===================================
``ldpc_pool.gds``                   finishing stage, DEF merged with the cell and        no
                                    SRAM layouts in KLayout
``ldpc_pool.lef``                   finishing stage, abstract with every used layer      pins and obstructions against the
                                    obstructed over the die                              final DEF
``ldpc_pool_slow.lib``,             one session a corner, functional SDC without         each as one cell in a wrapper,
``_typ.lib``, ``_fast.lib``         driving cells, extracted parasitics                  port slack against the flat block
``7_finish.v``                      finishing stage, fill and tap cells left out         no
``ldpc_pool.spef``                  finishing stage, the kit's one extraction rule       by the timing sessions only
                                    set, so one SPEF for every corner
``ldpc_pool_func_slow.sdc``,        ``flow/7_sdc.tcl``, one session a mode and corner    each alone in a fresh session,
``_func_typ.sdc``,                  on the extracted final layout, clocks propagated     port slack against the mode's
``_func_fast.sdc``, and the three   and each port budget a number against the clock      constraints on the flat block
of ``shift``
``ldpc_pool_pins.txt``              ``scripts/pin_order.tcl`` on the final database      against the LEF
==================================  ==================================================  ===================================

``make check-views`` repeats the read-back on the current layout.

Each hand-off SDC is the mode's constraint file with the common file in
place of its source line, read once on the extracted final layout with the
tree taken as built. The clocks are propagated without a condition, and
each port budget is written as a number against the clock: an input's
``-max`` is the budget plus the late arrival of the register that the
constraints take as the mean, its ``-min`` the early arrival, an output's
``-max`` the budget less the early arrival and its ``-min`` less the late
one. The file names the register and its arrival in a comment, and sources
no file. The read-back reads each file in a fresh session with no variable
of the flow set, and compares every port's setup and hold slack with those
of the flat block under the mode's own constraints, read as the sign-off
command reads them. The two agree within 0.001 ps at every corner once the
common-path credit that the timer gives an output under the mode's
constraints is taken off. That credit comes from the clock path that the
launching register shares with the reference register, which a number
cannot share, so the hand-off file reads each output lower by up to
21.7 ps at SS, 24.7 ps at TT and 17.8 ps at FF (scan outputs; 16.2 ps for
the streams and commands at SS). A neighbour's register shares no clock
path with the block's, so the chip gets no such credit either. Release
1.4's files, read the same way, left the clocks ideal and counted every
budget from the clock edge, and the read-back fails on them with 609 setup
misses at SS (``make check-views-faults`` on R17's build).

3  Pins and abutment
====================

Every wide port is on the north edge on M5, west to east in the order of the
flash-channel neighbour, each bus LSB first. The ring, clocks, resets and
scan ports are on the west edge on M4, north to south. Each pin is a
0.024 x 0.084 um shape at the die edge, and the pitch is 0.768 to 0.816 um on
the north edge and 0.528 to 0.576 um on the west edge. The groups are given
in the following table. The offset is that of the pin centre from the die's
south-west corner, along the edge (runs V1, R3 and R7, which placed the pins
alike).

===================  =====  ======  ====  =====  ==============  ==============
Group                Pins   Dir     Edge  Layer  First (um)      Last (um)
===================  =====  ======  ====  =====  ==============  ==============
``rd_tdata``         128    in      N     M5     9.996           109.260
``rd_tvalid``        1      in      N     M5     110.028
``rd_tready``        1      out     N     M5     110.796
``rd_tlast``         1      in      N     M5     111.612
``rd_tid``           6      in      N     M5     112.380         116.268
``desc_valid``       1      in      N     M5     117.084
``desc_ready``       1      out     N     M5     117.852
``desc_data``        64     in      N     M5     118.620         167.868
``dec_tdata``        128    out     N     M5     168.636         267.900
``dec_tvalid``       1      out     N     M5     268.668
``dec_tready``       1      in      N     M5     269.484
``dec_tlast``        1      out     N     M5     270.252
``dec_tuser``        8      out     N     M5     271.020         276.492
``req_valid``        1      out     N     M5     277.260
``req_ready``        1      in      N     M5     278.076
``req_data``         64     out     N     M5     278.844         328.092
``cpl_valid``        1      out     N     M5     328.860
``cpl_ready``        1      in      N     M5     329.628
``cpl_data``         64     out     N     M5     330.444         379.644
``ring_in_valid``    1      in      W     M4     274.812
``ring_in_data``     64     in      W     M4     274.284         240.924
``ring_out_valid``   1      out     W     M4     240.396
``ring_out_data``    64     out     W     M4     239.868         206.556
``ring_clk``         1      in      W     M4     206.028
``ring_rst_n``       1      in      W     M4     205.500
``core_clk``         1      in      W     M4     204.972
``core_rst_n``       1      in      W     M4     204.444
``scan_en``          1      in      W     M4     203.916
``scan_in``          16     in      W     M4     203.340         195.420
``scan_out``         16     out     W     M4     194.892         186.972
===================  =====  ======  ====  =====  ==============  ==============

That is 474 pins on the north edge and 167 on the west edge. The pin table
lists each of them. ``make check-pin-order`` checks order, edge and layer on
the final routed database, and ``make signoff`` runs it.

The block's signals use M1 to M7, and M8 and M9 carry its grid. The LEF
obstructs M1 to M9 over the whole die, so no chip signal or grid strap may
cross the block below the Pad layer. Every pin lies under the obstruction of
its own layer, so the chip's router must take the block's pin shapes as
open, which was not tried with a top. The outputs ``req_data[23:14]`` are tied
low, as the interface specification gives, and have no timing arc in the
views.

4  Clocks
=========

The clocks are given in the following table.

============  ==================================  ==========================================
Clock         Functional mode                     Notes
============  ==================================  ==========================================
``core_clk``  1.41 GHz (709.2 ps)                 setup uncertainty 21 ps, hold 8 ps
``ring_clk``  100 MHz (10 ns)                     asynchronous to ``core_clk``
Scan shift    100 MHz on both clocks              ``scan_en`` free and timed, 16 chains,
                                                  chain 15 on ``ring_clk``
============  ==================================  ==========================================

Both clocks enter on the west edge and are balanced inside the block. The
crossing between them is a handshake through two-flop synchronizers inside
the block, and the chip needs no constraint between them beyond treating
them as asynchronous.

The latency from the clock pin to the block's registers, as the late
arrival of the rising edge with extracted parasitics, is given in the
following table in ps (``make clock-report`` among R14's project checks).
Release 1.3's figures at SS were 396.2 ps (spread 36.8 ps) for the
registers and 35.4 ps for the SRAMs' lead, and release 1.2's 351.6 ps
(106.9 ps) and 39.1 ps. The SRAMs are clocked
ahead of the registers on purpose. The port registers are those that a data
port reaches through logic alone.

======  =====================  ========================  ===============  ================
Corner  ``core_clk`` register  ``core_clk`` port         SRAMs ahead of   ``ring_clk``
        mean (spread)          registers (min to max)    register mean    registers
======  =====================  ========================  ===============  ================
SS      387.9 (34.1)           372.8 to 394.7            33.0             78.6 to 83.8
TT      308.6 (31.0)           299.1 to 315.8            24.5             58.5 to 63.0
FF      265.5 (34.1)           257.3 to 274.9            19.9             48.0 to 52.5
======  =====================  ========================  ===============  ================

5  Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and
synchronized inside the block. Each passes a two-flop synchronizer and one
distribution register. Their minimum lengths are given in the following
table, from the interface specification, section 9.4, and hold for each reset
alone and for both together. Both clocks must run while either reset is low.

==============  ===================================================================  ==============
Pin             Held low for at least                                                At nominal
==============  ===================================================================  ==============
``core_rst_n``  64 ``core_clk`` cycles, and 4 ``ring_clk`` plus 4 ``core_clk``       45.4 ns
                cycles
``ring_rst_n``  8 ``ring_clk`` cycles                                                80 ns
==============  ===================================================================  ==============

The windows in which the ports still transfer, and those in which they are
held idle, are in the interface specification, section 9.3.

The north neighbours share ``core_rst_n`` with the pool. With it they must
drop every outstanding soft-read request and any packet in progress on
``rd_*`` and ``dec_*``, because the pool cannot tell a packet that answers a
request from before the reset from a valid one. The ring neighbours should
share ``ring_rst_n``, because a node in ring reset drops the frames that reach
it.

6  Power
========

The block's grid has M1 and M2 rails under the rows (0.018 um at a 0.54 um
pitch) tied to M9 straps by via stacks. Over each SRAM a macro grid of M5
straps joins the macro's M4 supply pins and reaches the M9 straps through M8
straps. The supply pins are the M9 straps, given in the following table.

=======  ======  ======  ===========  ===========  ==================================
Net      Layer   Count   Width (um)   Pitch (um)   Extent
=======  ======  ======  ===========  ===========  ==================================
VDD      M9      89      0.60         4.32         y 2.15 to 278.65 um
VSS      M9      89      0.60         4.32         y 2.15 to 278.65 um, 2.16 um from
                                                   VDD
=======  ======  ======  ===========  ===========  ==================================

The LEF obstructs M9 over the die, so the chip grid joins the M9 straps from
the Pad layer through V9. The static
IR drop figures are given in the following table. The macro powers are the
specification's: 4 mW for each of the 12 256x256 macros, all taken as active,
and 2 mW for each of the other five, 58 mW in all.

=========================================  ===========  ===========  ==============  ======
Analysis                                   VDD          VSS          Power           Run
=========================================  ===========  ===========  ==============  ======
Sign-off command, TT (0.70 V)              1.44%        1.43%        247.2 mW        R14
                                           (10.1 mV)    (10.0 mV)    (power check)
Sign-off command, TT, release 1.3          1.44%        1.43%        257.9 mW        R12
                                           (10.1 mV)    (10.0 mV)    (power check)
Sign-off command, TT, release 1.2          2.48%        2.19%        244.5 mW        R9
                                           (17.4 mV)    (15.3 mV)    (power check)
Sign-off command, TT, release 1.1          2.48%        2.19%        244.5 mW        R7
                                           (17.4 mV)    (15.3 mV)    (power check)
Sign-off command, TT, release 1.0          2.88%        2.34%        245.7 mW        R3
                                           (20.2 mV)    (16.4 mV)    (power check)
=========================================  ===========  ===========  ==============  ======

The limit is 3% a rail at the block. The chip grid's own drop adds to it, so
the chip must share its IR-drop limit between the levels. The chip's real
bumps were not given as sources. The worst points now lie beside the
message macros, at (218.8, 241.6) um on VDD and (171.3, 241.2) um on VSS.
The leaf clock buffers no longer gather at the channel corners, where
release 1.2's worst points were (specification, section 13.4). Power fell
by 10.7 mW against release 1.3's and stays 2.7 mW over release 1.2's. The
clock network, summed by kind of cell from the same power report
(``scripts/clock_power.py``), is given in the following table in mW.

===============  ==================  ==================
Cells            Release 1.3 (R12)   Release 1.4 (R14)
===============  ==================  ==================
Trunk            2.32 (63)           2.09 (57)
Pads             6.38 (1,201)        6.12 (1,165)
Taps             3.49 (120)          2.70 (166)
Leaves           29.27 (3,432)       22.25 (3,450)
Gates            1.23 (362)          0.90 (362)
Macro buffers    0.41 (17)           0.42 (17)
Network          43.10 (5,195)       34.49 (5,217)
===============  ==================  ==================

The leaves are BUFx4 cells in release 1.4 and BUFx6f in release 1.3, which
gives most of the fall. R12's figures come from its release run R13's power
report, which holds R12's layout.

7  Scan
=======

Full scan has 16 chains, stitched by location after global placement and
stitched again by clock latency once the tree is built (specification,
section 12.5). They are given in the following table (``check_floorplan``
on the final DEF and the scan shift through every chain, among R14's
project checks).

==========  ===========================  ============================  ============  ==============
Chains      Input                        Output                        Clock         Flops a chain
==========  ===========================  ============================  ============  ==============
0 to 14     ``scan_in[0]`` to ``[14]``   ``scan_out[0]`` to ``[14]``   ``core_clk``  2,123 or 2,124
15          ``scan_in[15]``              ``scan_out[15]``              ``ring_clk``  167
==========  ===========================  ============================  ============  ==============

That is 32,015 scan flops, and ``scan_en`` also reaches the test enable of all
362 clock gates (the 27 of the RTL and their copies). In the shift mode both
clocks run at 100 MHz and ``scan_en`` is free, so the timer takes the shift
paths, the capture paths and the paths from ``scan_en`` itself. ``scan_en``
has the tester's fifth of the core period (2 ns after the register arrival),
so every change of it must reach each scan enable and test enable on
``core_clk`` within the rest of the 10 ns cycle, less setup and the clock
margins. Its paths to chain 15 and the ring clock's gates cross to
``ring_clk`` and are bounded to one core period (10 ns) without a hold
check. The figures that the layout reaches are given in the following table
in ps. The arrivals are counted from the ``scan_en`` pin, at the latest scan
enable and test enable (``make scan-enable`` among R17's project checks),
and the slacks are the sign-off command's in R17, but for the hold at SS,
which sign-off lists among no worst paths and the project check reads.

=============================  ============  ============
Figure                         SS            FF
=============================  ============  ============
Latest scan enable             3,358.0       1,640.9
Latest clock-gate test enable  1,711.8       917.2
Setup slack                    4,591.1       6,315.7
Hold slack                     +68.1         +5.0
=============================  ============  ============

The tester may therefore change ``scan_en`` up to 10 ns less these
arrivals, setup and the margins before the next shift clock edge. Every ASAP7 scan flop has only an inverted
output, so each chain inverts its data once per flop. The tester gets a fifth of its chain's clock
period on either side of the scan ports.

8  Port budgets
===============

The port budgets are given in the following table. Each budget is the
external delay on either side of the boundary, with a minimum of 0 ps, and
the neighbour abuts. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs
carry 2 fF. The SDC counts each budget from the block's clock arrival at a
register, not from the clock pin.

==================================  ==========  ==========================
Ports                               Budget      Clock
==================================  ==========  ==========================
``rd_*``, ``dec_*``                 284 ps      ``core_clk``
``desc_*``, ``req_*``, ``cpl_*``    355 ps      ``core_clk``
``ring_in_*``, ``ring_out_*``       4.5 ns      ``ring_clk``
Scan ports                          20% of the  own chain clock
                                    period
``core_rst_n``, ``ring_rst_n``      one period  first synchronizer stage
==================================  ==========  ==========================

The worst port slack that the timing views give under these budgets, with
the clock arrival of the reference pin that the constraints choose once the
parasitics are read, is given in the following table in ps (the views
read-back among R14's project checks, ``runs/signoff_sixth.rst``). It
agrees with the flat block within 1.6 ps. The command group's setup at SS
is 25.9 ps (release 1.3: 21.8 ps, release 1.2: 44.3 ps): its inputs still
carry hold buffers, since the clock paths to the reference register and to
the capture register share only the root, the spine and its end node, and
5% OCV on the rest asks for them.

==================================  ==============  ==============  ==============
Ports                               SS setup, hold  TT setup, hold  FF setup, hold
==================================  ==============  ==============  ==============
``rd_*``, ``dec_*``                 70.9, 63.9      167.5, 34.2     202.0, 16.9
``desc_*``, ``req_*``, ``cpl_*``    25.9, 44.3      118.9, 26.6     151.9, 14.3
``ring_in_*``, ``ring_out_*``       4580.2, 45.9    4878.2, 25.8    5045.1, 16.5
Scan ports                          133.3, 51.9     221.9, 28.5     275.6, 15.6
==================================  ==============  ==============  ==============

9  Using the timing views
=========================

The views time the functional mode only. The following points are needed to
use them at the top.

- The setup and hold arcs hold the block's own 5% OCV and the SRAMs' 10%
  derate. The clock-to-output arcs are nominal, so the chip's cell derate
  must apply to the block's cell as to any other cell.
- The arcs count from the block's clock pins, and the budgets assume that
  the block's registers and the neighbours' are clocked together. The chip's
  tree must therefore reach ``core_clk`` ahead of the neighbours' registers
  by the latency of section 4.
- The views hold each reset input as a setup arc that includes the clock
  latency. The reset ports must be bounded at the top from the SDC's rule
  (one period, clock latency ignored), not from the view.
- The views hold no driving cell, because the views stage reads the
  constraints with the driving cells off. In that session, with ideal edges
  at every input and clock pin, the worst hold is +15.5 ps at TT and
  +4.9 ps at FF on release 1.4's layout (release 1.2: -6.72 and -6.37 ps
  from ``req_ready`` to ``u_pool_sched.req_valid_q``). Hold at the inputs
  must still be checked at the top with the real drivers of the data and
  clock pins.
- Each hand-off SDC holds the port budgets as numbers for its corner, so it
  must be read with that corner's libraries. They are computed with the
  delivered SPEF. The sign-off command extracts its own parasitics with
  the kit's via resistances, which the delivered SPEF lacks, and its
  reference register arrives 3.8 ps later at SS (366.4 against 362.6 ps,
  run R16), so its port slacks differ from the hand-off files' by a few ps.
- Each view has the power pins VDD and VSS and its corner's conditions:
  0.63 V and 100 C (SS), 0.70 V and 25 C (TT), 0.77 V and 0 C (FF).

10  Estimates
=============

The SRAMs have typical-only timing views, which the constraints derate by
10% either way. Every slack on a path through an SRAM, the SRAMs' clock
arrival and the Liberty arcs that pass an SRAM are therefore estimates. The
IR drop rests on the macro powers of section 6 and is also an estimate.

11  Open
========

The following items are open.

- DRC checked the default draw of 219 of the die's 1,092 windows on R14's
  layout, and the further draws that ``runs/signoff_sixth.rst`` gives, with
  no judged marker. The SRAMs are black boxes in DRC and LVS.
- The hold at FF inside the block is +3.1 ps (release 1.3: +6.5 ps), on
  paths into pair 5's posterior SRAM. The views hold the block's own
  margins, so the chip sees the boundary slacks of section 8 only.
- The project's equivalence runs in two proofs: the RTL against the
  synthesized netlist, and that netlist against the layout's, register by
  register with the copied clock gates allowed. Both passed in R14.
- The GDS was read back only by the sign-off command's DRC and LVS, the
  netlist ``7_finish.v`` was not read back, and the LEF was not read by a
  top's router.
- The shift mode has no timing view.
