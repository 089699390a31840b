.. ============================================================================
.. cells_r3.rst : run K1, cells of R3's layout by kind
.. ============================================================================

=====================================
Run K1: cells of R3's layout by kind
=====================================

1  Method
=========

``make cell-kinds`` runs ``scripts/cell_kinds.tcl`` in the router on one
database and sorts every instance into one kind by connectivity and by the
names that the flow and its repair steps give. The clock tree is everything
reached from ``core_clk`` and ``ring_clk`` through repeaters and clock-gate
clock pins, and the scan-enable tree likewise from ``scan_en``. An output
inverter is an inverter whose input is the QN net of a scan flop. Hold buffers
follow the rule of ``make hold-buffers`` (``holdN`` with a buffer master).
Setup repair names its repeaters ``rebufferN``, electrical repair
``load_slewN``, and the gates that repair restructures ``remapN``. The port
buffers are the ``inputN`` and ``outputN`` of ``buffer_ports`` and the
placement stage's ``scan_out_buffer_*``. A cell that no rule matches is
counted as other logic. The script stops when the kinds of a class do not sum
to the class or the classes do not sum to the instance count. K1 read the
databases of R3 (commit 2fa0816) with the script of this record's commit::

    make cell-kinds CELL_DATABASE=.../ldpc_pool/7_finish.odb THREADS=2

2  Final layout
===============

The cells of R3's ``7_finish.odb`` are given in the following table. The share
is of the 146,573 placed cells, which leave out the macros, taps, fill and
decap.

====================================  ========  ======  ==================================================
Kind                                  Cells     Share   Parts
====================================  ========  ======  ==================================================
Registers                             32,015    21.8%   all scan flops
Scan-flop output inverters            21,680    14.8%   17,591 named by synthesis, 4,089 by repair
Clock tree                            3,823     2.6%    3,779 buffers, 27 clock gates, 17 macro clock
                                                        buffers
Hold buffers                          12,574    8.6%
Setup and electrical repair buffers   17,094    11.7%   15,282 setup (``rebufferN``), 1,812 electrical
                                                        (``load_slewN``)
Port buffers                          614       0.4%    272 input, 341 output, 1 ``scan_out``
Scan-enable buffer tree               2,517     1.7%
Other logic                           56,256    38.4%   45,064 gates, 9,059 buffers and inverters,
                                                        1,928 remapped by repair, 205 tie cells
Placed cells                          146,573   100%
SRAM macros                           17
Taps                                  12,588
Fill and decap                        238,909           94,429 fill, 144,480 decap
Instances                             398,087
====================================  ========  ======  ==================================================

The clock tree's 3,779 buffers are exactly the instances named ``clkbuf_*``,
and the hold buffers are the 12,574 that ``make hold-buffers`` classed in R3
(``signoff_second.rst``, section 4). Of the 2,517 cells of the scan-enable
tree, 2,314 carry setup-repair names and 201 electrical-repair names. Only one
of the 16 ``scan_out_buffer_*`` cells that the placement stage inserts is left
at its end. Every ``scan_out`` port is driven by an ``outputN`` buffer, and
which repair step removed the others was not traced.

3  Growth by stage
==================

The same count on R3's databases after each stage is given in the following
table. The floorplan holds the synthesized netlist after the scan-flop swap,
and the finishing stage adds only the fill and decap.

====================================  =========  =========  ==========  =======  ===============
Kind                                  Floorplan  Placement  Clock tree  Routing  ECO and finish
====================================  =========  =========  ==========  =======  ===============
Registers                             32,015     32,015     32,015      32,015   32,015
Scan-flop output inverters            19,437     21,955     21,801      21,685   21,680
Clock tree                            27         27         3,823       3,823    3,823
Hold buffers                          0          0          7,589       12,541   12,574
Setup and electrical repair buffers   0          17,049     16,932      17,035   17,094
Port buffers                          0          614        614         614      614
Scan-enable buffer tree               0          2,510      2,516       2,516    2,517
Other logic                           54,778     55,855     56,138      56,252   56,256
Placed cells                          106,257    130,025    141,428     146,481  146,573
====================================  =========  =========  ==========  =======  ===============

Placement adds 23,768 cells, 17,049 of them repair buffers and 2,510 the
scan-enable tree. At placement the repair also takes over 1,563 of the
synthesized output inverters and adds inverters of its own, so that class
grows by 2,518. The clock tree stage adds 11,403 cells, of which 3,796 are the
tree and 7,589 hold buffers. Routing adds 4,952 more hold buffers, and the ECO
stage 33 hold and 59 slew buffers.

4  Recoverable classes
======================

The following classes could be reduced in the layout without a change of
function. None of these changes was tried, and the figures are upper bounds
from the counts above and from R3's hold-buffer count.

=================================  =======  =======================================================
Class                              Cells    Means
=================================  =======  =======================================================
Setup repair buffers               15,282   part of them, by repairing against the slack that
                                            sign-off leaves (+38.4 ps at SS in R3)
Scan-shift hold buffers            9,711    ordering each chain by clock leaf after the tree,
                                            since 98% of the buffered links join flops on
                                            different leaves
Register-to-register hold buffers  2,137    part of them, by clustering the wide copy stages on
                                            the same leaves or by a smaller tree spread
Electrical repair buffers          1,812    some, by a smaller slew margin in repair, since the
                                            worst slew at SS is 226 ps against the 320 ps limit
=================================  =======  =======================================================

The scan-shift class is the largest gain that the counts support, about 6.6%
of the placed cells. The setup repair class is larger, but how much of it the timing needs
is not known until a placement is repaired with less margin. The output
inverters, the clock tree, the scan-enable tree and the port buffers follow
from the cell library, the tree plan, the fanout of ``scan_en`` and the port
rule, and are not counted as recoverable.

5  Bad inputs
=============

``make cell-kinds-bad`` gave the script a missing database, a truncated copy
of ``7_finish.odb``, and a copy in which one inverter was renamed ``hold0``.
It refused all three::

    cell-kinds-bad: refused build/ldpc_pool/bad/missing.odb: Error: cell_kinds.tcl, 9 cell_kinds: no database build/ldpc_pool/bad/missing.odb
    cell-kinds-bad: refused build/ldpc_pool/bad/truncated.odb: [ERROR ORD-0054] odb file ... is invalid: the file ends early or is damaged (at byte 999980)
    cell-kinds-bad: refused build/ldpc_pool/bad/renamed.odb: Error: cell_kinds.tcl, 174 cell_kinds: hold0 is a INVx1_ASAP7_75t_R, not a buffer

6  Not checked
==============

The sum checks were not seen to fail, because no database can put one
instance into two classes. They guard the script itself. The stage logs count
4,946 hold buffers at routing, six fewer than the database holds, and the
difference was not traced. Which repair step made each ``rebufferN`` cell
cannot be read from the database, so the setup class may hold some buffers
that electrical repair inserted under that name.
