.. ============================================================================
.. clock_second.rst : trials X1 to X13, the clock structure of release 1.4
.. ============================================================================

=====================================================
Trials X1 to X13: the clock structure of release 1.4
=====================================================

1  Starting point
=================

Release 1.3 (run R12) reached a spread of 36.8 ps at SS by bringing every
register to the latest branch, 396.2 ps after the pin on average. Its six
first branches left the root buffer side by side, so two registers on
different branches shared only the root, and 5% OCV on about 400 ps of
clock path on each side cost port and crossbar paths about 40 ps of setup.
Every trial below starts from R12's placed database (its ``4_place.odb``,
same synthesis and placement) and reruns the stages from the clock tree on,
with the flow of the working tree at the time. X9 and X10 used the code of
commit 8ff355b, whose spine 84d3133 keeps, and X11 and X12 its closing
stage on X9's ECO database. X13 ran on the working tree after 84d3133,
and the others on the working tree before 8ff355b with the settings that
the table gives. The settings and hooks of X5 to X8 and X13 were not kept. The flow's comments at
commit 84d3133 call these trials T5, T9, T11 and T12, the names they ran
under; the run table keeps T1 to T5 for earlier runs.

The clock-stage figures are the balance points before any pad, on
placement estimates, with the macros counted 40 ps later than they arrive
(their lead). The routed figures come from the ECO stage's balance on the
extracted database, before its routed pads. The following table gives the
deciding figures.

=====  ================================  ============  ================  ======  ===========  ======  ===================
Run    Structure                         Trunk         Clock stage       Pads    Routed       Pads    Sign-off slack
                                                       points (ps)       (tree)  latest (ps)  (ECO)   setup SS, hold FF
=====  ================================  ============  ================  ======  ===========  ======  ===================
R12    shortest-way tree (release 1.3)   M6-M7, 90     157.3 to 362.0    961     401.4        240     +15.5, +6.5
X1     spine and a planned four-way      M6-M7, 120    322.2 to 483.1    1,201   stopped      -       not run
       tree, hubs of up to 8 taps
X2     spine and shortest-way tree       M6-M7, 120    253.4 to 396.6    879     not routed   -       not run
X3     shortest-way tree                 M6-M7, 120    164.8 to 373.8    1,079   not routed   -       not run
X5     shortest-way tree                 M6-M8, 150    156.1 to 318.0    984     376.5        249     -38.1, -0.5
X6     spine and shortest-way tree       M6-M8, 150    214.6 to 334.9    900     390.1        249     not run
X7a    shortest-way, taps split at 200   M7-M8, 150    159.5 to 322.1    1,034   422.2        295     not run
X7b    X7a with BUFx6f leaves            M7-M8, 150    152.5 to 317.2    1,079   failed       -       not run
X8     spine, taps split at 200          M7-M8, 150    212.1 to 325.1    818     stopped      -       not run
X9     spine, taps split at 200          M6-M7, 150    251.7 to 400.0    963     394.7        202     +18.9, +3.1
X10    shortest-way, taps split at 200   M6-M7, 150    169.2 to 391.7    1,098   395.6        231     +5.7, -0.3
X13    X9 without nodes beside their     M6-M7, 150    225.9 to 425.3    1,065   stopped      -       not run
       parent
=====  ================================  ============  ================  ======  ===========  ======  ===================

Leaves are BUFx4 in every trial but X7b, and BUFx6f in R12. The pitch is the
most a repeater stands from the last, in micrometres.

2  What decided each step
=========================

X1 placed each node where the latest of its children, by a delay model
fitted to R12's stages, came earliest, so that the branches would be
balanced by where the nodes stood. With halves and quarters down to hubs of
eight taps the tree had four node levels below the spine, each a cell
stage of 25 to 40 ps on short wires, and the hubs drove up to eight taps
over 100 um of wire each with slews near 100 ps. Its latest point came to
483.1 ps before pads, and its register mean to 406.5 ps with the pads taken
out, against R12's 362.0 and 396.2 ps. The model also missed the measured
branches by up to 50 ps either way. It was stopped at the clock stage.

X2 and X3 kept R12's tree, with and without a spine, at a pitch of 120 um.
The spine put one more node on every branch (latest 396.6 against 373.8 ps),
and both stood later than R12 at the clock stage, partly from the slower
BUFx4 leaves.

X5 to X8 took the trunk up to M8, which has 8.4 ohm/um and no grid over the
rows, to see what a layer with less resistance would buy. The requirements
keep signals on M1 to M7 and give M8 and M9 to the grid, so these trials
lie outside the rule and were never candidates for the release. The clock stage read them 40 to 60 ps early (latest 318.0 ps in X5),
since the kit's M8 has no resistance until the grid stage sets it. The
detailed router then took 16,280 signal nets up to M8 whatever their own
layer range, and 20 minimum-step faults on M8 were left where signal wires
crossed the macros' M8 straps. With M8 closed everywhere but along the
trunk's own guides, X5 and X6 routed clean, but the router kept most of
their trunk on M6 where M6 was allowed (X5's 150 um root wire: 2,264 ohm,
all on M6). X7a, with the trunk held to M7 and M8, came out later after
routing (422.2 ps) and its ECO routing stalled on a trunk net in the closed
layer. X7b's routing left two minimum-step faults on a pad's short net that
had been given the trunk's layers. X5 also failed sign-off's setup by
38.1 ps on a path from pair 5's channel to decoder 0, whose buffered data
path took 675 ps against 488 ps in R12; the earlier stages had timed it
on the optimistic M8 clock, and the cause was not taken further. The trunk stays on
M6 and M7.

X5 also showed where the latest point came from once the trunk was faster:
a tap with 48 leaf buffers took 52 ps at a slew of 87 ps, and its leaves
47 ps. From X7 on, a region's ungated registers are cut into runs of at
most 200, each with its own tap, while its gates keep one copy for the
whole region. Cutting whole regions instead (a first form of X7) doubled
the gate copies to 865 balance points and the pads to 1,767, and was
stopped at the clock stage.

X9 and X10 are the same tree on M6 and M7 at a pitch of 150 um, with and
without the spine (commit 8ff355b; 84d3133 keeps X9's spine). Both came out near 395 ps after routing, 6 ps ahead of
R12, but the spine's shared 120 ps gave sign-off 13.2 ps more setup slack
and 3.4 ps more hold slack, and X10 failed hold by 0.3 ps on a shift link.
X9's clock report (extracted) follows.

::

    clock      group               pins      min     mean      max   spread worst slew
    core_clk   registers          31848    365.7    387.9    399.7     34.1       50.6   (SS)
    core_clk   registers          31848    246.4    265.5    280.5     34.1       28.3   (FF)
    core_clk   macros                17    346.6    354.9    360.4     13.7              (SS)

X13 took out the node that X9 placed 0.3 um from the spine's end for the
east half, hanging that half's groups on the end node itself. The end node
then drove eleven branches, and the latest point came 25 ps later at the
clock stage, so the change was dropped.

3  Closing stage
================

On X9 the router's timer read setup at -14.2 ps on one path after the ECO
stage, whose repair runs before its own routing, and sign-off read +18.9
ps for the worst path. Hold read +4.9 ps against sign-off's +3.1 ps, the
worst being a register into a macro's data input in pair 5. The closing
stage 6_close repairs once more on the extracted routed database. X11 and
X12 tried it on X9's ECO database with a hold margin of 14 ps, which sign-
off's +11.9 ps target would need: X11 added 1,670 hold buffers over all
paths, and X12, with the shift links left out, 2,023 on functional paths.
Both were stopped. The stage therefore works to 5 ps of setup, which the
33.1 ps gap turns into about +38 ps at sign-off, and 2 ps of hold, the
1.8 ps gap rounded up.

4  Not done
===========

- No structure reached the mean insertion delay of 351.6 ps. The latency is
  set by the pad balance, not by the farthest branch: on R14's layout the
  registers of pair 1's channel come last, at 392.1 ps at SS behind about
  118 ps of clock-stage pads, while the tap of pair 4's channel would see
  its input at about 240 ps without its three pads. The routed balance can
  only add pads; taking pads back after routing was not tried.
- The double width for the trunk could not be had: the router keeps the
  least width on M6 and M7, whose table steps from 32 to 160 nm. A 160 nm
  trunk was not tried.
- X2, X3, X6 and X8 were not taken through sign-off, and X1 and X8 not
  routed.
