.. ============================================================================
.. layout_third.rst : DRC of the macro grids and the clock tree
.. ============================================================================

============================================================
Runs C1 to C4, L5, T5 and D1 to D3: macro grids and the tree
============================================================

1  M6 width over the macros
===========================

R2 failed DRC on twelve markers of M6.W.2, which bounds the height of an M6
shape (M6 runs east to west) at 640 nm. Three of them lie at (304.81,
119.88), (307.74, 119.88) and (306.27, 125.28) um, over the posterior macro
of pair 5 (``fakeram7_256x256``, orientation MY). The layout of commit
33b792a, which repeats R2's flow and gave the same routed slack, was read at
that window. Each marker sits on the centre of a macro grid's via stack from
an M5 strap to an M8 strap of the same supply. The stack's M6 shapes were
listed from the database:

=====================  ==============  ===========================
Via                    M6 shape (um)   Count in the whole layout
=====================  ==============  ===========================
``VIA56_10_6``         0.436 x 0.756   516
``via6_7_504_800``     0.444 x 0.734   516
=====================  ==============  ===========================

The stack takes the height of the 0.80 um M8 strap less 44 nm, so every one
of the 516 stacks over the 17 macros is 0.756 um tall on M6, in all four
orientations. The sample of R2 found only those of one window. The picture
below shows M5 (blue), M8 (yellow) and the stacks' M6 shapes (red) at
x 302.5 to 310.5 um and y 117.5 to 127.5 um, with R2's markers as black
squares. It is drawn by ``scripts/gds_window.py`` from the GDS, leaving out
shapes under 0.3 um, which drops the signal wires.

.. image:: drc_window_r2.png
   :width: 450

The macro grids' M8 straps were narrowed to 0.60 um in ``flow/settings.tcl``.
In R3's power-grid database the stacks then land on M6 with shapes of
0.436 x 0.600 and 0.444 x 0.578 um, at all 516 stacks, and neither side is a multiple of the 64 nm that M6.W.3
forbids. M8's own width rules are among those that stock blocks break and
are not judged. The M5 straps of the macro grids (0.504 um) are over M5.W.2's
480 nm in the same way, which stock blocks also break, so they were left.
The worst static drop of the power-grid stage's own analysis rose from
0.69% (layout of 33b792a) to 0.72% (R3) on VSS. The same window after the change (layout L5):

.. image:: drc_window_l5.png
   :width: 450

2  Clock tree
=============

2.1  Where the latency went
---------------------------

In the layout of 33b792a the tree of ``core_clk`` had 16 levels. From the
root at the west-edge pin, nine BUFx12f stages in LVT with a fanout of one or
two carried the clock to the leaf levels, about 30 ps each, and the leaf
BUFx4 stages with ten registers took the rest. One of the latest registers
(``u_xbar.g_pair[3].u_pair.posterior_read_q[4]``) read 491 ps, of which 387 ps
was spent before its leaf buffer. The specification (section 12.2) derives the insertion
delay that the die needs: the farthest register lies 552 um of wire from the
pin, so a tree balanced to it needs about 350 ps at SS with SLVT repeaters,
and about 420 ps with LVT ones.

2.2  Trials at the clock-tree stage
-----------------------------------

Each trial ran the clock-tree stage alone on the placed database of 33b792a
with four threads, from an uncommitted copy of the flow in which only the
tree settings in the table differ. C1 is the committed flow of 33b792a. C4's
settings were then committed in 6af55ed. Latency and skew are the tree
builder's own estimates at SS, slack the router's after the stage's repair.

=====  ===========================================  ============  =========  ======  ============  =========
Run    Tree                                         Latency (ps)  Skew (ps)  Levels  Hold buffers  WNS (ps)
=====  ===========================================  ============  =========  ======  ============  =========
C1     LVT, 10 registers a leaf (33b792a)            372 to 455    83         16      11,595        +0.6
C2     LVT, 20 registers a leaf, 30 um              388 to 494    106        16      11,715        -3.2
C3     SLVT, 20 registers a leaf, 30 um             329 to 410    81         11      7,014         +14.4
C4     SLVT, 10 registers a leaf                    330 to 406    76         13      7,117         +18.6
=====  ===========================================  ============  =========  ======  ============  =========

Larger clusters did not shorten the tree, and C3 left 100 ps of slew at the
registers. SLVT repeaters took about 45 ps off the latency and 4,500 buffers
off the hold repair at this stage, as the plan expects, and C4 was taken.

2.3  Routed layout L5 and sign-off timing T5
--------------------------------------------

L5 is the whole flow with the narrower M8 straps and the SLVT tree (the flow
of commit 6af55ed, run with six threads; the same flow with eight gave the
same routed DEF, byte for byte). T5 is ``signoff run --only
slack,electrical,clocks`` on it. The clock figures are ``make clock-report``
on the finished layouts at SS with extracted parasitics.

=================================  =====================  =====================
Figure                             33b792a (R2's flow)    L5
=================================  =====================  =====================
Register latency, min to max (ps)  371.0 to 479.4         324.6 to 435.3
Register latency, mean (ps)        404.7                  350.9
Spread (ps)                        108.4                  110.7
Worst clock slew (ps)              75.2                   62.7
Port registers from the mean (ps)  -27.4 to +6.2          -21.8 to +13.4
Hold buffers, tree and route       19,847                 12,535
Cells, taps apart                  154,499                146,481
Router's slack after routing (ps)  +26.7, hold +15.0      +30.3, hold +15.0
Sign-off setup WNS at SS (ps)      +16.7 (R2)             +38.4 (T5)
Sign-off hold WNS at FF (ps)       +1.3 (R2)              +9.8 (T5)
=================================  =====================  =====================

T5 passed ``slack`` (36 of 36 items) and ``electrical`` (13 of 13). The mean
latency meets the plan, and the tree was adopted. The spread did not fall:
5% of the registers lie within 328 to 334 ps and 95% below 387 ps, and the
tail to 435 ps is the pair-channel registers of pairs 3 and 4 in the
south-east corner, the farthest from the pin. The tree builder leaves them
late rather than delay every other register to them.

3  DRC samples
==============

The deck checks a fifth of the die's 1,131 windows of 10 um, drawn by a
seed. Besides the default draw of the whole sign-off run, ``signoff run
--only drc -j 4 --seed N`` ran with three other seeds on the finished layout
of commit 6af55ed, whose DEF is the same as that of L5 and of the final run,
each with its own output folder. ``scripts/drc_windows.py`` tells the windows
apart by the extent of their clipped shapes on every layer, and counts the
distinct ones over the runs (it stops on a folder without window files).

=====  ====  ===================  =================  ========================  ========
Run    Seed  Windows checked      New windows        Markers judged            Time
=====  ====  ===================  =================  ========================  ========
D1     12    227                  227                0 (328,065 stock)         2,326 s
D2     13    227                  151                0 (321,970 stock)         2,288 s
D3     14    227                  105                0 (321,777 stock)         2,625 s
=====  ====  ===================  =================  ========================  ========

Each run passed ``drc`` (3 of 3 items: the GDS against the database's wires
and cells, and the deck) with no judged marker, so no rule that stock blocks
keep clear was broken. The three draws checked 483 distinct windows of the
1,131. The markers of rules that stock blocks break too are counted, not
judged, by the sign-off command. The macros are black boxes taken as their
LEF pins, so nothing inside them was checked.
