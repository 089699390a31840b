.. ============================================================================
.. ir_trace.rst : static IR drop at the channel corners
.. ============================================================================

==============================================
Runs P1 to P3: static IR drop at the rail ends
==============================================

1  Worst points in R3
=====================

Sign-off's ``ir`` check of R3 read 2.88% on VDD and 2.34% on VSS at TT
(0.70 V, 245.7 mW), against 2.22% on VDD in R2. Its report lines::

    Net              : VDD
    Worstcase IR drop: 2.02e-02 V
    Percentage drop  : 2.88 %
    Net              : VSS
    Worstcase IR drop: 1.64e-02 V
    Percentage drop  : 2.34 %

The voltage files of that check place both worst points on a single rail at
the west end of a pair channel. On VDD it is the rail at y = 86.67 um in pair
3's channel, beside the north-east corner of the posterior macro, where every
node within 90% of the worst lies between x = 235.5 and 236.9 um. On VSS it is
the rail at y = 97.2 um in pair 1's channel, beside the south-east corner of
the level macro, with the same rail at the macro's north-east corner (y =
181.44 um) within 93%. No other place on VDD comes within 70% of the worst,
and every VSS node within 70% lies in pair 1's channel or at the corner of
pair 0 below it. The instances at the VDD point and their power in sign-off's
power report are given in the following table.

===============================  ====================  =========  ==========
Instance                         Cell                  x (um)     Power (uW)
===============================  ====================  =========  ==========
``clkbuf_leaf_1130_core_clk``    BUFx4_ASAP7_75t_SL    235.548    10.7
``macro_clock_buffer_12``        BUFx12f_ASAP7_75t_L   235.548    27.2
``clkbuf_leaf_1142_core_clk``    BUFx4_ASAP7_75t_SL    235.926    12.6
9 more leaf buffers              BUFx4_ASAP7_75t_SL    to 238.95  11.1 to 14.9
===============================  ====================  =========  ==========

2  Cause
========

The rows stop at the 3.024 um macro halos. The VDD strap nearest the end of
the hot rail runs at x = 234.33 to 234.93 um, inside the halo, so the rail
(x from 235.44 um) gets its first stack at the next VDD strap, x = 238.95 um,
3.51 um in. The VSS rail at y = 97.2 um starts at x = 38.448 um, just east of
the VSS strap at 37.77 to 38.37 um, and its first stack lies 3.94 um in. The
M1 and M2 rails are 18 nm wide and together have 28 ohm/um. On the VDD stub,
eleven leaf buffers and the posterior macro's clock buffer draw 248 uA,
spread over its length and about 2 um from the stack on average, so the stub
alone accounts for about 14 mV. Over the whole layout, 2,394 of the
9,558 rail ends lay more than 3 um from their first stack.

The candidates were tried on a copy of R3's routed database in the router,
with the kit's resistances, the M9 straps as the sources and every
instance's power from sign-off's power report (run P1). The baseline
reproduces sign-off's figures to 0.01 mV. The results are given in the
following table.

============================================  ============  ============
Case on R3's layout (P1)                      VDD (mV)      VSS (mV)
============================================  ============  ============
Baseline, as sign-off reads it                20.18         16.41
M8 sheet resistance x 0.75 (0.80 um straps)   20.18         16.41
Internal power of the SLVT tree x 0.75 (LVT)  19.07         15.13
Grid rebuilt with the rails into the halos    12.93         not run
============================================  ============  ============

The narrower macro-grid M8 straps change nothing at the worst points and
0.1 mV at the worst macro pin (10.0 mV), because the macros' current leaves
through their own M5 and M8 straps and never reaches the rails. The SLVT
tree raises the internal energy of each tree buffer by about a third against
LVT (mean over the Liberty tables at TT), but the leaf buffer's power is
two-thirds switching of its leaf net, so the SLVT cells explain about 1.1 mV
of the rise. The rest follows from where the tree put its leaf buffers, with
eleven of them and a macro clock buffer on one 3.5 um stub. R2's layout is no
longer available, so its worst point could not be compared with R3's.

The VSS case of the rebuilt grid did not run. The grid built again on the
routed copy in OpenROAD left the top rail between the check-row macros
unconnected (PSM-0069), which the flow's own grid stage connects.

3  Fix
======

The grid stage (``flow/3_pdn.tcl``) carries the rails into the macro halos,
up to 0.6 um from the macro (``rail_clearance``, 2.376 um of reach), only
while pdngen runs. The rails then reach the straps that cross the halo and
get their stacks there.

The first form (commit 9823892, layout P2) adds separate rows in the halos.
Where a lengthened end stopped part way across a strap beside a macro, pdngen
took the rail pieces for cut off: it removed 500 stacks of seven vias next to
the posterior macros of pairs 2 and 4, built the grid again and fed the pieces
with 12 extra M9 straps a supply, 0.15 to 0.3 um wide, which became block pins
(101 pin shapes a supply where R3 has 89). The second form (commit 3fcd5b8,
layout P3) replaced each row by a longer one while pdngen ran, restored the
rows after it, and never let a lengthened end stop part way across an M9
strap. Its grid stage removed no via, added no strap and kept R3's 178 M9
pins, but it fed fewer ends from the halos, and its layout did not finish
(section 4), so commit 5f3c0e6 returns to the first form. The grid stage run
again from commits 9823892 and 3fcd5b8 gave the same DEF, byte for byte, as
the layouts built from them. The grids are compared in the following table.

=========================================  ========  ========  ========
Grid stage                                 R3        P2        P3
=========================================  ========  ========  ========
Stacks from M2 to M9                       47,579    56,294    50,995
Row ends fed by a stack in the halo        0         8,686     3,416
Row ends over 2 um from the first stack    4,777     181       1,361
Row ends over 3 um from the first stack    2,394     181       181
M9 pin shapes, both supplies               178       202       178
=========================================  ========  ========  ========

The 181 ends over 3 um lie at the east and west edges of the core, where no
strap crosses the core margin. The ends of both worst points of R3 are fed
from the halo in P2 and P3.

4  Layouts P2 and P3
====================

P2 and P3 are ``make final`` with four threads from synthesis and floorplan
equal to R3's. P2 was followed by ``signoff run --only ir -j 2``. P3 stopped
in the ECO stage with 5 router violations, shorts on M2 and M3 and one V4
cut spacing, all at x = 336.3 to 337.0 um and y = 86.6 to 89.0 um, the
north-west corner of pair 4's channel. The grid there is the same as R3's
(six stacks at x = 336.15 um), so the violations follow the changed
placement, after a tree stage that missed setup by 88 ps. Routing figures are
the router's own. The figures are given in the following table.

===================================  ==============  ==============  ==============
Figure                               R3              P2              P3
===================================  ==============  ==============  ==============
Static drop on VDD at TT (sign-off)  2.88%           1.94%           not run
Static drop on VSS at TT (sign-off)  2.34%           1.53%           not run
Finishing stage, VDD at SS           2.39%           1.43%           not reached
Finishing stage, VSS at SS           1.66%           1.31%           not reached
Overflow of the first global routes  87,572 tracks   149,494 tracks  157,941 tracks
Global route overflow at the end     0 tracks        2 tracks        2 tracks
Router violations (route, ECO)       0, 0            0, 0            0, 5
Nets rerouted by the ECO stage       183             1,395           862
WNS after the tree (ps)              +22.6           +3.5            -88.4
WNS and hold after routing (ps)      +30.3, +15.0    +26.5, +14.5    +17.0, +15.0
===================================  ==============  ==============  ==============

Sign-off's ``ir`` check passed on P2 (2 of 2 items, 1,120 s). Its worst VDD
point moved to a cluster of SLVT tree buffers (BUFx4, BUFx8 and BUFx12f)
along 5 um of the rail at y = 86.67 um at the north end of pair 0's channel,
where stacks inside the row feed it from both sides::

    Net              : VDD
    Worstcase IR drop: 1.36e-02 V
    Percentage drop  : 1.94 %
    Net              : VSS
    Worstcase IR drop: 1.07e-02 V
    Percentage drop  : 1.53 %

5  Open items
=============

DRC did not run on P2, with the default draw or with other seeds. The new
stacks stand in the halos, 0.6 to 3 um from the macro edges, and the 24
extra M9 straps of P2 lie there too, so the pin escapes and the M9 straps
need the deck's check before the change is taken. The extra straps also
change the block's M9 pins from the 89 a supply that the integration notes
give. Timing, electrical and the other sign-off checks were not run on P2.
The global router found the first routes of both P2 and P3 far more crowded
than R3's, with one layout of each form, so how much of that the halo
stacks cause is not known. The rail ends at the core's east and west edges
stay up to 3.83 um from their first stack.
