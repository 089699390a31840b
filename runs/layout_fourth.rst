.. ============================================================================
.. layout_fourth.rst : scan order, tree and grid trials of release 1.1
.. ============================================================================

===================================================================
Runs SC2, C5 to C12 and L6 to L12: scan order, tree and grid trials
===================================================================

1  Starting point
=================

Run K1 (``cells_r3.rst``) counted R3's 146,573 placed cells by kind. Beside
the registers and logic, the largest classes that the layout can change
without changing the function were the 15,282 setup repair buffers and the
12,574 hold buffers, 9,711 of them on scan-shift links. The scan links were
taken first. Every run below started from R3's placement or from a full flow
of the stated flow, with four or five threads, in a build folder of its own.
Trials ran from uncommitted copies of the flow in which only the item named
in the tables differs.

2  Scan chains stitched again after the tree
============================================

2.1  Cause
----------

In R3 the chains were stitched by location after global placement. A link
then joined two flops on one leaf of the tree only in 33.7% of the links,
and ``make hold-buffers`` on R3's tree-stage database found that only 2.9% of
the links with a hold buffer were on one leaf. The other links cross between
leaves, and a link into a later clock needs hold delay at FF.

2.2  Fix
--------

``flow/scan.tcl`` now takes every link apart once the tree is built, removes
the repeaters that served only the old links, and stitches the flops again in
bands of 20 um of leaves. Within each group of three neighbouring leaves and
within each leaf the chain runs from the latest clock arrival to the
earliest, so only the steps between groups can enter a later clock. The
chain ports, the 15 core chains of 2,123 or 2,124 flops and the ring chain of
167 flops are kept. Run SC2 is the tree stage of the new flow on R3's placed
database. ``make hold-buffers`` read it at the fast corner:

=============================  ==================  ==================
Figure (tree stage, FF)        R3's flow           SC2
=============================  ==================  ==================
Links on one clock leaf        33.7%               89.2%
Hold buffers, scan shift       6,407               1,795
Hold buffers, all classes      7,589               2,964
Links into a later clock       not counted         1,342
=============================  ==================  ==================

A copy of SC2's flow that stopped after the new stitch gave the links' hold
slack at FF before repair. 115 of the 31,999 links miss hold, and 920 have
less than the 15 ps margin of the layout's hold repair. Section 12.5 of the
specification derives these counts from the scan flops' margins.

2.3  Routed layout L6
--------------------

L6 is the whole flow of commit 53ed4cc (the new stitch, nothing else) with
four threads. Its layout is R3's up to the tree stage. ``make check-scan``
passed on its netlist (16 chains, no mismatch), and ``make check-floorplan``
passed with every chain target met.

====================================  ===========  ===========
Figure (finished layout)              R3           L6
====================================  ===========  ===========
Hold buffers, scan shift              9,711        2,562
Hold buffers, register to register    2,137        2,161
Hold buffers, ports                   614          593
Hold buffers, macro inputs            80           90
Hold buffers, other                   32           54
Hold buffers, all                     12,574       5,460
Placed cells                          146,573      139,129
Router's slack after routing (ps)     +30.3        +42.3
====================================  ===========  ===========

The targets of 2,000 hold buffers on shift links and 4,000 in all are
missed. Of the 2,098 shift links that still have a buffer, 38% join flops on
one leaf. Those are links launched by SLVT and LVT flops and by SDFHx4, whose
margin at FF lies under the repair's 15 ps before any skew. The routing stage
added 767 of the shift-link buffers and 1,525 of the register-to-register
ones after the tree stage, because its hold repair applies the same 15 ps
margin on global-route parasitics, on which the clock arrivals move.

2.4  A fault in the first form
------------------------------

The stitch of commit 53ed4cc walked back from each ``scan_out`` port through
every repeater to the chain's last flop and moved the first repeater's input
to the new last flop. Where repair had given the old last flop a buffer that
drove both the port path and logic, the logic moved with it. The sign-off
command's drop check on L12 stopped in its workload simulation of the final
netlist, which read BUDGET as 0x788 where 0x708 was written, and the
equivalence check of L6's routed netlist against the RTL then ended
NOT-EQUIVALENT. The shift simulation and the floorplan check had passed,
since the chains themselves were whole. Commit 3c12493 stops the walk at the
first net that carries other loads, and the tree-stage netlist of R3's
placement with it was proved EQUIVALENT. SC2, L6 and the runs after them up
to L12 carry the fault. Their hold and clock figures are kept, since it
touches at most the 16 chain ends.

3  Clock tree
=============

3.1  The late tail
------------------

The latest register of R3's tree, in pair 2's and pair 3's channels, is
reached through a branch that runs back and forth across the channel mouths,
and its leaf repeater stands 41 to 47 um from its registers. The pair
channels are filled by the crossbar's registers, so the tree builder finds
no room for its repeaters inside them and places them at the mouths and in
the gaps between the pairs. 95% of the registers lie within 62 ps of the
earliest, and the last 5% reach up to 111 ps after it.

3.2  Trials at the tree stage
-----------------------------

Each trial ran the tree stage on R3's placed database (C5 to C12) or the
whole flow (L7, L11). The latency is the tree builder's own estimate at SS,
as it prints it, except where a mean is given from the flow's log or the
spread from ``make clock-report`` (placement estimate, SS).

=====  ==============================================  ===========================  =================
Run    Tree                                            Latency (ps)                 Result
=====  ==============================================  ===========================  =================
(R3)   R3's flow (SC2 has the same tree)               325.7 to 409.8, skew 84.1    spread 111.7
C5     builder's skew bound 30 ps in place of 45       325.7 to 409.8, skew 84.1    same tree
C6     builder's own tree repair after the tree        skew 99.6 to 98.9 (timer)    no gain
C7     tree built without regard to the data paths     350.8 to 447.8, skew 97.0    later
C8     as C7, leaf clusters of 12 um                   355.2 to 440.5, skew 85.3    later
C9     BUFx4 at the leaves only                        341.1 to 424.0, skew 82.9    later
C10    late branches' repeaters one size larger        mean 357.2                   spread 101.2
C11    every tree cell to the middle of its wires      mean 457.5                   much later
C12    leaf repeaters to the middle of their sinks     mean 358.1                   spread 101.6
L7     a free spine of 2.16 um down each pair channel  341.5 to 431.6, skew 90.0    later
L11    as L7 on P2's grid, spine opened before tree    330.3 to 448.5, skew 118.2   later
=====  ==============================================  ===========================  =================

C10 was routed as L12 (commit 9904164). The spread at SS fell from 109.5 ps
(L6) to 105.8 ps and the mean from 351.1 to 350.7 ps, but the static drop of
the finishing stage's own analysis at SS rose from 2.35% to 2.66% on VDD and
from 1.67% to 2.02% on VSS, and L12 had 5,844 hold buffers against L6's
5,460. The larger leaf repeaters gather at the channel corners where the
rails end short of a via stack (section 4), so the step was taken out again
(commit b28d2d9). The spread target of 45 ps is missed: the tail is set by
the room in the channels, which the floorplan gives to the crossbar.

4  Power grid
=============

Runs P1 to P3 (``ir_trace.rst``) traced R3's worst static drop to rail ends
at the macro halos. Rows stop at the 3.024 um halos, and a rail end there can
lie up to 3.94 um from the first via stack of its supply. At the worst VDD
point eleven SLVT BUFx4 leaf repeaters and a macro clock buffer draw 248 uA
along such a stub. The narrower M8 straps of the macro grids change nothing
at the worst points, and the SLVT tree about 1.1 mV.

P2's grid, with the rails carried into the halos, met the 2.5% target in
sign-off's drop check, but it was not taken (specification, section 13.4).
Two layouts of this release's flow on P2's grid, with delay cells freed for
hold repair (L9) and without (L10), stalled in the ECO stage's detailed
routing and were stopped, with 247 violations left after 11 minutes and 96
after 2 minutes, where R3's ECO routing ended clean in under a minute. Their trees also came out later (mean 390 ps at the tree stage
against 357 ps on R3's placement) because their placements differ from R3's.

5  Other trials
===============

L8 restricted setup repair after the tree to the cells of failing paths. At
global route it changed 145 cells in place of 8,300, but setup was left
174 ps short after the tree stage, whose repair started from the scan_out
ports' paths, and global route still added
2,237 hold buffers against L6's 2,341. L9 freed the kit's delay cells
(HB1xp67 to HB4xp67) for hold repair after the tree: the repair used 6,165
HB1xp67 of 6,917 cells and needed more cells for each endpoint at global
route (5.0 against 4.3 with BUFx2). Neither was kept.

The decoder fences of runs G1 to G3 (``decoder_trial.rst``) were not taken.

6  Not done
===========

No trial moved registers out of the pair channels or widened the channels,
which the tail points to. The hold repair's 15 ps margin was not lowered for
shift links, though sign-off's shift-mode hold at FF had +9.8 ps in R3. DRC
was not run on any of these layouts.
