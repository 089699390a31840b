.. ============================================================================
.. views_first.rst : runs V1 and V2, hand-off views and their read-back
.. ============================================================================

=====================================================
Runs V1 and V2: hand-off views and their read-back
=====================================================

1  Run
======

V1 built every hand-off view of the layout of commit 33b792a and read each
one back once. The layout stages up to the ECO stage were those of that
commit, unchanged. The finishing stage ran again with the scripts of commit
27b25ba, whose only change to it is that it no longer writes the timing
views. The commands, on three threads, were the following:

::

    make views THREADS=3
    make check-pin-order check-views check-views-faults check-scripts clock-report THREADS=3
    scripts/check_floorplan build/ldpc_pool/7_finish.def

``make views`` took about a minute after the finishing stage, and
``make check-views`` about three. The views are given in the following table.

=================================  ================  ==============================================
File                               Size              Written by
=================================  ================  ==============================================
``ldpc_pool.gds``                  305 MB            finishing stage, KLayout merge
``ldpc_pool.lef``                  110 kB            finishing stage, abstract of the die
``7_finish.v``                     20 MB             finishing stage, fill and taps left out
``ldpc_pool.spef``                 430 MB            finishing stage, the kit's one rule set
``ldpc_pool_{slow,typ,fast}.lib``  1.6 to 1.7 MB     ``make views``, one session a corner
``ldpc_pool_{func,shift}.sdc``     8 kB              ``make views``, common file written in
``ldpc_pool_pins.txt``             37 kB             ``make views``, ``scripts/pin_order.tcl``
=================================  ================  ==============================================

The kit's extraction rules hold one model, so there is one SPEF, and every
corner reads it.

2  Pin order
============

``scripts/pin_order.tcl`` on ``7_finish.odb`` passed, and so did
``check_floorplan`` on ``7_finish.def``, which sources it::

    ok   474 pins on the north edge on M5 in the planned order, rd_tdata[0] to cpl_data[63]
    ok   167 pins on the west edge on M4 in the planned order, ring_in_valid to scan_out[15]
    pin_order: .../7_finish.odb passes

It failed as it must on the DEFs that ``scripts/pin_fault`` made from the
good one, which ``make check-scripts`` now checks::

    FAIL order: dec_tdata[0] at 167.868 um comes after desc_data[63] at 168.636 um on the north edge
    FAIL rd_tid[2] is on M6, planned on M5
    FAIL req_data[7] is on the south edge, planned on the north edge

3  LEF and pin table
====================

``scripts/view_abstract.tcl`` read the final DEF and the LEF in OpenROAD::

    ok   LEF size 389.664 x 280.800 um equals the die, class BLOCK
    ok   643 of 643 DEF ports have a LEF pin of the same direction, use and shapes (178 supply shapes)
    ok   LEF obstructions cover the DEF's shapes on 15 layers: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    note 819 LEF pin shapes lie under an obstruction on their own layer
    ok   641 rows of the pin table read against the LEF

Each used layer is obstructed over the whole die, M8 and M9 included, and
the 89 VDD and 89 VSS straps on M9 are the supply pins. Every pin lies under
the obstruction of its own layer, so the top's router must take the block's
pin shapes as open. That was not tried with a top. The read-back failed on a
LEF with ``rd_tdata[0]`` moved by 0.2 um and the M3 obstruction dropped, and on
a table with two rows swapped (``make check-views-faults``).

4  Timing views
===============

Each view was read as the one cell of a wrapper (``ldpc_pool_wrapper``) and
compared port by port with the flat block, routed and extracted, under the
same port constraints. The mode's SDC counts every budget from the clock
arrival at a reference pin inside the block, which a wrapper does not have,
so ``scripts/view_ports.sdc`` gives that arrival as a number read from the
flat run, the late one for input setup and output hold and the early one for
the others. The file repeats by hand the clocks, derates and port
budgets of ``constraints/common.sdc``, so a change there must be made in it
too; nothing checks that the two agree.

The first comparison failed at SS on every output port, and passed on every
input. The view's clock-to-output arcs were 30 ps later for hold and 31 ps
earlier for setup than the flat paths on ``dec_tdata[5]``, which is 5% of the
path either way. The view's setup and hold arcs carry the derates of the
constraints, but its clock-to-output arcs are nominal delays. The wrapper
therefore takes the same cell derate as the flat block, as a top does for
every cell, and the outputs then matched. The worst difference of each group
is given in the following table.

========  ======  =============  =============
Group     Check   Before (ps)    After (ps)
========  ======  =============  =============
stream    setup   +31.33         -0.87
stream    hold    +30.00         +0.93
command   setup   +29.30         -1.38
command   hold    +27.31         +0.69
ring      setup   +16.38         -0.87
ring      hold    +13.33         +0.14
scan      setup   +36.99         -0.67
scan      hold    +34.92         -0.48
========  ======  =============  =============

The router states no tolerance for its timing models. The check allows 2 ps,
and the largest difference at any corner was 1.38 ps (``req_ready`` setup at
SS). The worst slack of each group in the view, under ``view_ports.sdc`` with
the router's reference arrival given below, is given in the
following table, in ps.

========  ===============  ===============  ===============
Group     SS setup, hold   TT setup, hold   FF setup, hold
========  ===============  ===============  ===============
stream    39.3, 46.3       175.5, 38.1      224.4, 23.3
command   21.3, -6.6       130.1, 11.7      172.2, 13.0
ring      4746.4, 36.6     4982.7, 19.1     5115.4, 12.3
scan      67.0, 27.3       217.1, 25.4      293.7, 13.7
========  ===============  ===============  ===============

The reset ports are listed but not compared. The view holds ``core_rst_n`` as
a setup arc to the clock with the clock latency in it, and not as the mode's
one-period bound that ignores the latency, so its slack reads 977 ps at SS
against the flat block's 638 ps. The read-back failed when given the fast view
in place of the slow one (1,184 port checks over the tolerance).

Under the hand-off SDC itself the flat block read up to 14 ps more setup
slack on outputs than under the numeric latency, because the output delay
then shares its clock path with the launching register and gets its
pessimism removed. Its worst hold slack at SS was -7.30 ps, on ``req_ready``
in the functional mode and the same figure in the shift mode. The router took an SRAM clock pin as the reference there, 307.6 ps
early and 356.1 ps late at SS, where the registers' mean late arrival is
404.7 ps, because it reads the SRAMs as no macros (``tools/README.rst``). The
sign-off command chooses its reference itself, so this hold figure is the
router's and not sign-off's (R2 passed hold). The shift-mode SDC read on the
flat block gave worst setup and hold slacks of 4,747.3 and -7.30 ps at SS,
4,983.2 and 10.7 ps at TT, and 5,115.7 and 3.4 ps at FF.

OpenSTA (``sta``) also read the three views, each a cell of 652 pins with the
buses. In the wrapper at SS it matched the flat block within the 2 ps on
every port but ``scan_en``, which it reports at -497.9 ps through the port's
slack property while ``report_checks -from scan_en`` finds no path, since the
view has no arc at that pin in the functional mode. That run was by hand and
is not part of ``make check-views``.

5  Clocks
=========

The clock report at the three corners, on the extracted final layout, gave
the following, in ps.

=====  ==================  ======================  ===================  ==================
Corn.  Register mean       Port registers          Macros ahead of      ``ring_clk`` mean
       (``core_clk``)      (min, mean, max)        register mean
=====  ==================  ======================  ===================  ==================
SS     404.7               377.2, 399.3, 410.9     43.1                 101.0
TT     305.6               283.2, 301.1, 309.8     29.5                 74.3
FF     249.6               230.4, 245.6, 252.9     21.7                 59.3
=====  ==================  ======================  ===================  ==================

6  Not read back
================

The GDS was not read back in V1. The sign-off command's DRC and LVS read the
GDS of R2's layout, not of this one. The netlist was not read back either,
because the equivalence check was not run on this layout. The SPEF was read
only by the router's own timing sessions. The shift mode has no timing view.
Every slack through an SRAM rests on the SRAMs' typical-only views with a 10%
derate, so it is an estimate, and the views are of the layout of commit
33b792a, not of a signed-off one.

7  Hold at ``req_ready`` by session (V2)
========================================

Three hold figures at TT had been given for R3's layout without their
sessions. V2 read them again. ``7_finish.odb`` and ``ldpc_pool.spef`` of R3
were copied into an empty build folder, the hand-off SDCs were written from
the constraints as ``make views`` writes them (equal to R3's), and the views
stage (``flow/7_views.tcl``) and every step of ``scripts/view_timing.tcl`` at
TT ran in the router with the files of commit a807255. The views stage wrote
the three Liberty views byte for byte as R3's, and the read-back's TT
comparison equals R3's line for line. The figures are given in the following
table, in ps.

==============  ==========================================  ====================================  ====================
Hold at TT      Session                                     Layout and files                      Run
==============  ==========================================  ====================================  ====================
-6.49           views stage, its own                        R3's layout, views stage of 1b1c153   rerun in R3's clone
                ``report_worst_slack -min``
-6.49           the same                                    R3's layout, files of a807255         V2
+16.23          read-back, flat block under the hand-off    R3's layout at 2fa0816                R3
                SDC (``make check-views``)
+16.23          the same                                    R3's layout, files of a807255         V2
+20.47          sign-off command, ``hold/func/TT``          R3's layout at 2fa0816                R3
==============  ==========================================  ====================================  ====================

The log of the views stage in R3's build folder is not R3's own. It was
written when the views stage of commit 1b1c153 ran again in R3's clone, which
wrote the same views as R3 by that commit's account. The -6.49 ps of R3's own
session at 2fa0816 was therefore not seen, but V2 reads the same figure with
a807255's files. The +20.47 ps of sign-off is the block's worst hold at TT,
on ``u_pool_sched.tag_q[2][4]`` to ``u_pool_sched.req_tag_q[3]`` (SI), so the
``req_ready`` path has at least that much there.

The -6.49 ps and the +16.23 ps are the same path, ``req_ready`` through
``rebuffer29350``, ``_124022_`` and ``_168810_`` to
``u_pool_sched.event_requested`` (D), under the same reference pin,
``u_soft_read.frame_valid`` (CLK). A session by hand read the same inputs
with and without ``::sdc_no_driving_cells``, which the views stage sets so
that no view counts a driving cell into its arcs. Its figures for that path
are given in the following table, in ps.

============================================  =======================  =======================
Point                                         Views stage (no driver)  Hand-off SDC (BUFx2)
============================================  =======================  =======================
Reference pin arrival, early                  216.99                   224.89
Driving cell at ``req_ready``                 0.00                     16.38
Data arrival at D                             258.58                   291.79
Capture clock arrival at CLK                  255.27                   265.78
Required time (uncertainty, hold time)        265.07                   275.57
Slack                                         -6.49                    +16.23
============================================  =======================  =======================

The driving cell of ``constraints/common.sdc`` is set on every input, the
clock pins included, so without it the clock root also switches earlier and
faster. The data arrives 33.21 ps earlier and the required time comes
10.50 ps earlier, so the slack falls by 22.72 ps. The specification's limits
give ``BUFx2_ASAP7_75t_R`` as the driver of every port, so -6.49 ps is no
miss under them. The hold margin at ``req_ready`` rests on that drive, which the
integration notes state for the top.

V1 found an SRAM clock pin as the router's reference for the port budgets.
On R3's layout every read-back session took a register (SS
``u_soft_read.merge_levels[126]``, TT ``u_soft_read.frame_valid``, FF
``u_xbar.g_master[0].g_present.g_decoder.write_level_word_q[142]``), and so
did V2's read-back and the session by hand at TT.

