.. ============================================================================
.. clock_first.rst : runs C13 to C21 and L13 to L19, the core clock structure
.. ============================================================================

=========================================================
Runs C13 to C21 and L13 to L19: the core clock structure
=========================================================

1  Starting point
=================

Release 1.2's tree was built by the tree builder alone. On R9's layout its
latency at SS grew with the distance from the pin on the west edge, from a
mean of 336 to 342 ps in the west and north to 390 to 394 ps in the channels
of pairs 3 and 4, where the last registers came 433 ps after the edge. On
the folded RTL of release 1.3 the same flow gave 332.5 to 420.9 ps at the
tree stage (placement estimates, commit ceb66c6, run C13's reference).

The trials C13 to C21 build the structure of ``flow/clock_structure.tcl``
step by step on one placement and stop after the tree (placement
estimates, slow corner). L13 to L19 are whole layouts through finishing,
measured on extracted parasitics by ``make clock-report``. The following
table gives the deciding figures.

=====  ==========================================  ==================  ==================  =============
Run    Structure                                   Points (ps)         Registers (ps)      Mean (ps)
=====  ==========================================  ==================  ==================  =============
C13    hub at the centre, six sectors, 42 regions  347.7 to 521.9      not read            not read
C14    tree from the pin, pads at each point       189.0 to 404.9,     not read            not read
                                                   diverged
C15    trunk cells fixed on free sites, pads at    379.3 to 406.8      not read            not read
       the highest early cell
C16    channel strips, BUFx16f every 60 um         415.5 to 443.0      not read            not read
C17    BUFx24 every 90 um on M6 and M7 at twice    366.6 to 395.7      368.8 to 431.8      394.8
       width, macros from the tap's feed
C18    12 um channel segments (120 regions)        351.1 to 378.5      352.1 to 432.1      379.0
C19    one leaf level built by the structure       329.0 to 357.5      330.4 to 410.4      357.0
C20    gates copied at 8 registers                 322.3 to 350.9      322.8 to 403.4      350.5
C21    a copy in every region, at most 120         334.0 to 363.1      345.8 to 400.8      377.6
       registers a copy, BUFx24 nodes, fanout 6
L13    C17's structure, whole layout               stopped             n/a                 n/a
       (check_placement: 37 fixed cells
       outside the rows)
L14    C20's structure, routed (commit a0e6d2c)    320.1 to 393.7      318.0 to 413.7      356.5
L15    L14 balanced again on extraction            365.5 to 394.5      366.4 to 426.8      390.6
L16    C21's structure and the routed balance      397.5 to 422.2      397.5 to 426.1      415.5
L17    clock-stage pads 40 ps short of the         349.4 to 400.7      332.3 to 401.8      383.2
       latest, trims at both stages
L18    L17's routing, routed pads without trims    not read            334.6 to 397.9      365.4
L19    full clock-stage balance, routed pads of    370.4 to 401.4      371.1 to 407.9      396.2
       24 ps and trims, macros not the latest
=====  ==========================================  ==================  ==================  =============

2  What decided each step
=========================

C13 drove every region from a hub near the centre through six sector
buffers. The sector buffers sat at their taps' centroid, off the way to most
taps, and each drove up to eight branches of 60 um of wire, so the trunk ran
at about 1 ps/um and west taps went east and back. C14 grows a tree from the
pin in which every node stands at the point of its group's bounding box
nearest its parent, so each tap is reached over its shortest Manhattan way.
Its pads diverged: a BUFx4 pad took 22 ps, not the 12 ps assumed, and the
legalizer had moved a repeater in a full corridor 50 um off its way. From
C15 every clock cell is fixed on free sites before the logic is legalized,
and pads go in front of the highest trunk cell whose points are all early.

L13 stopped in the clock stage's placement check: the clock cells had been
fixed on sites of rows that end at the macro halos, so 37 lay outside any
row. Free sites are since taken only inside a row. C16 and C17 set the
repeated wire. BUFx16f cells every 60 um gave about
0.48 ps/um; BUFx24 cells every 90 um on M6 and M7 at twice the width and
spacing gave 0.43 ps/um, with 34 to 44 ps a stage. Below the trunk the tree
builder's leaf trees took 95 to 140 ps in the channels, where its buffers
found no room near their registers. C19 builds the single leaf level itself
(runs of 10 registers in 4 um bands, a BUFx6f at each centroid), which took
a tap and its leaf to 33 to 82 ps and the latest point from 378.5 to
357.5 ps. C20 and C21 then went after the gates: copies that took in a
neighbour's few registers had leaves 40 to 50 ps after their point.

L14 showed that routing undoes a balance set on placement estimates. Its
points spread from 320.1 to 393.7 ps: the extracted trunk to pair 4's
channel took 338.6 ps against about 290 ps estimated, and a near branch of
eight pads 262 ps against 285 ps. Inside a point the spread stayed small
(median 2.5 ps, 90% under 6.9 ps). The balance was therefore repeated on
the extracted database in the ECO stage (L15): 168 pads and trims of the
point cells took the points to 365.5 to 394.5 ps. Its registers still
spread 60.4 ps because of C20's merged gate copies. L16 has a copy in every
region and no merging: 28.5 ps of spread, but a mean of 415.5 ps, because the
clock stage had padded the branch to pair 4's channel by two pads and sized
its tap down on estimates that routing then proved late.

3  Release layout
=================

L17 held the clock stage's pads 40 ps short of the latest point, so that
the long branches carried none of them, and trimmed at both stages. The
trims went wrong at the clock stage: a cell sized down lightens the net it
hangs on, so its neighbours came earlier, and the registers spread 69.4 ps.
L18 repeated only L17's routed balance without trims. Its routed pads, many
and placed on unextracted nets, came out at 22 to 29 ps each against the
22 ps assumed, and the padded west branches overshot to 396 ps while the
north-east ones stayed at 336 ps: 63.3 ps of spread at a mean of 365.4 ps.

L19 is the release layout: the clock stage balances fully on estimates,
the ECO stage pads on the extracted database with 24 ps pads and trims
only there, and macros no longer set the latest point (in L17 a macro
buffer did, 7 ps after the latest register point). Its routed points went
from 320.2 to 401.4 ps before the ECO stage's 240 pads. The clock report of
its final database at SS::

    clock      group               pins      min     mean      max   spread worst slew
    core_clk   registers          31848    371.1    396.2    407.9     36.8       74.7
    core_clk   port registers       443    375.3    395.2    402.8     27.5
    core_clk                               -21.0               6.6    (from the register mean)
    core_clk   macros                17    357.0    360.9    366.5      9.5
    core_clk                                         35.4    (offset ahead of the register mean)

The spread meets the 45 ps aim. The mean is 44.6 ps after release 1.2's
351.6 ps, since every point is brought to the branch to the far east,
513 um from the pin. L19 holds 1,201 pads, 3,432 leaf buffers, 120 taps,
362 gates (27 and 335 copies) and 62 trunk cells. Its flow is commit
1b2aa77, which the sign-off run R12 builds from a clean checkout.

4  Not checked
==============

The trials were judged at the slow corner on placement estimates, and only
L14 to L19 on extraction. The clock stage's pads are set on estimates that
routing does not keep, and the routed balance can only add pads, so a
branch padded too much at the clock stage stays late and sets the latest
point. A shared spine that would put the pads on common clock path, as the
review proposed, was not tried. The clock report of L19 at TT and FF was
not read for this record; R12 gives all three corners.
