.. ============================================================================
.. decoder_trial.rst : decoder clusters and the fence trials
.. ============================================================================

=====================================================
Runs G1 to G3: decoder clusters and placement fences
=====================================================

1  Decoder clusters in R3
=========================

Each decoder holds 32 lanes, its circulant lookup (``u_lookup``) and its
control (``u_control``). The floorplan picture of R3 shows part of each
decoder far from the rest, in the north-west corner by the soft-read path and
the register file. ``make decoder-nets`` (``scripts/decoder_nets.py``) splits
each decoder's placed cells into two clusters by position and counts the nets
from each cluster to the other units and macros. Cells without a unit in
their name take one from their loads and drivers, as in the floorplan
picture. Clock, scan-in and scan-enable pins are left out, because the scan
chains are stitched by location after the first placement.

R3's placed database (run G1 below reproduces it exactly) gives the clusters
in the following table. Registers are counted by block, and the lanes hold
2,784 registers in each decoder.

==========  ======  ============  ===============  =================  ==============
Cluster     Cells   Centre (um)   Lane registers   Lookup registers   Control regs
==========  ======  ============  ===============  =================  ==============
d0 west     7,058   (83, 250)     711              310                153
d0 east     12,616  (268, 216)    2,073            5                  57
d1 west     4,067   (58, 256)     0                295                146
d1 east     15,486  (268, 210)    2,784            20                 64
==========  ======  ============  ===============  =================  ==============

The largest net counts of each cluster are given in the following table, with
the distance from the cluster's centre to the mean place of the cells that
the nets reach (a macro by its centre).

==========  ===============================================================
Cluster     Nets to (count, distance in um)
==========  ===============================================================
d0 west     d0 east 453 (117), crossbar 426 (81), message macro 0 404 (89),
            check store 53 (64), d1 west 52 (24), register file 48 (29),
            soft-read 45 (10), output unit 22, scheduler 21
d0 east     check store 596 (34), crossbar 516 (49), d0 west 453 (114),
            message macro 0 315 (100), d1 east 303 (32)
d1 west     d0 west 52 (42), register file 47 (9), crossbar 42 (65),
            soft-read 37 (33), check store 32 (94), d1 east 29 (141),
            output unit 27 (94), scheduler 25 (65)
d1 east     crossbar 910 (51), check store 540 (29), message macro 1 520
            (58), d0 east 303 (32), d1 west 29 (123)
==========  ===============================================================

The routed database of R3 gives the same clusters within 5% of their cells
and similar net counts, except that the nets between the two decoders' east
clusters rise from 303 to 715.

2  What pulls the clusters apart
================================

The lanes of both decoders sit together between the message macros and the
check-row macros, where the check store, the crossbar and their own message
macro reach them. A further 303 nets join the two decoders' east clusters,
most of them driven by buffers and inverters that feed both decoders.

Decoder 1's lookup and control form a loose block of about 4,000 cells with
only about 290 nets outside it, and only 29 of them reach its own lanes.
More than half go to the register file, the soft-read path, the scheduler and
decoder 0's control, which also lie in the north-west. Nothing
pulls the block east, and the corner beside the soft-read path has room, so
placement puts it there. Decoder 0's lookup and control took about eight of
its lanes (711 lane registers) with them. Those lanes keep 453 nets to the
other lanes, 426 to the crossbar and 404 to message macro 0, each 80 to
117 um long.

The nets therefore argued for a fence for decoder 0, whose west cluster has
about 1,280 long nets to the east, and only weakly for decoder 1.

3  Fence trials
===============

``flow/settings.tcl`` lists the decoders to fence (``decoder_fences``, empty
by default). For each listed decoder, ``flow/4_place.tcl`` gives every cell
the unit of its loads, level by level, and then of its drivers, and places
the decoder's cells in an exclusive region before the first global
placement. The bands are found from the macros in the following table.
Repair and port buffers join no region.

========  ===========================================================  ===========  =================
Decoder   Band                                                         Area (um2)   Cells (area used)
========  ===========================================================  ===========  =================
0         36 um under both message macros, from message macro 0 to     4,308        18,050 (61%)
          the check-row column, less decoder 1's band
1         east of message macro 1 to the check-row column (3 um        5,009        17,897 (53%)
          halo), 18 um above the foot of decoder 0's band to 8.64 um
          under the core's top
========  ===========================================================  ===========  =================

The placer warned that its 0.48 target density was too low for the bands and
raised it there. The pictures show the placements of G1, G2 and G3, drawn by
``scripts/floorplan_picture.py`` from their placed DEF files.

.. image:: decoder_trial_g1.png
   :width: 600

.. image:: decoder_trial_g2.png
   :width: 600

.. image:: decoder_trial_g3.png
   :width: 600

4  Results
==========

Each run is the placement stage alone, with the router's command line of the
flow's placement recipe and four threads, on a copy of R3's power-grid
database. G1 is the flow of commit da98c69 with no fence, and its placed DEF
is identical to R3's, as it was before the fence code was added. G2 fences
both decoders and G3 decoder 0 alone, from an uncommitted copy of that flow
that differs only in ``decoder_fences``. The stage's own reports give slack
(SS, placement parasitics), HPWL and area. Power comes from ``report_power`` at TT with the default activity on the
placement parasitics. Global routing ran on a copy of each placed database,
with the flow's layers and adjustments and no clock tree.

=====================================  ==========  ==================  ==================
Figure                                 G1          G2 (both)           G3 (decoder 0)
=====================================  ==========  ==================  ==================
WNS at placement, SS (ps)              +26.1       +20.3               -22.7
TNS at placement, SS (ps)              0           0                   -25.8
HPWL after placement (um)              2,496,090   2,718,843 (+8.9%)   2,609,567 (+4.5%)
Global-route wire length (um)          3,057,423   3,338,299 (+9.2%)   3,285,628 (+7.5%)
Global-route overflow (tracks)         0           6                   17
Die area over 100% of routing (%)      9.0         15.0                14.0
Design area (um2)                      62,014      62,314              61,993
Cells, without taps and macros         130,025     130,684             131,224
Power at TT (mW)                       345         360 (+4.3%)         342 (-0.9%)
Power at TT, global-route parasitics   363         382 (+5.2%)         366 (+0.8%)
=====================================  ==========  ==================  ==================

The worst endpoints at placement were::

    G1  u_soft_read.merge_sum[7]$_DFF_P_/D                                  26.14 (MET)
    G2  u_soft_read.merge_sum[196]$_DFF_P_/D                                20.27 (MET)
    G3  u_xbar.g_master[4].g_present.g_fixed.read_level_q[161]$_DFF_P_/D   -22.68 (VIOLATED)

The fences gathered each fenced decoder, but the bands took the north of the
centre from the crossbar, whose 67,000 cells were pushed west and south and
into the soft-read path's corner. The crossbar's bank read paths then missed
in G3, and after G2's first repair round (-293 ps at
``u_xbar.g_master[4].g_present.g_fixed.read_level_q[150]``) before the second
round recovered them. In G3, decoder 1's lookup and control stayed in the
north-west.

5  Verdict
==========

Neither trial improved wire length, power and slack together, so neither is
adopted and ``decoder_fences`` stays empty. The layout is unchanged.

6  What was not run
===================

- The trials stopped at placement. No clock tree, routing or sign-off run was
  made with a fence.
- Power used the default activity, not the workload's.
- One placement seed and one band geometry were tried. Larger bands, a soft
  region and a fence for the lookup and control alone were not tried.
- The cells of a decoder are found by connectivity, which can give a shared
  cell to the wrong unit. Repair buffers on a fenced decoder's nets are placed
  outside its band.
