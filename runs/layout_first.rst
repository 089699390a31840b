==========================
Run L1: first full layout
==========================

1 Run
=====

``make route`` from the synthesized netlist of S2, with 8 threads, took the
design through floorplan, power grid, placement with scan stitching, clock
tree and routing in about 25 minutes. The outline came out at a core of
378.9 x 272.2 um (die 383.2 x 276.5 um, aspect 1.39) for 56% utilization of
cells at their scan-flop area and the 17 macros. ``scripts/check_floorplan``
passes on the placed design: 474 north-edge pins in the neighbour's order, the
west-edge pins, macro orientation, keep-outs, 15 chains on ``core_clk`` and one
on ``ring_clk``.

2 Findings
==========

Placement reads -381 ps of setup slack before any timing repair. After the clock
tree and repair the worst path is a port path:

::

    The worst path runs from req_ready to u_pool_sched.pool_empty$_SDFF_PP1_/D,
    with slack -198.053. Beside port delays it has 50 % of the period of core_clk

``req_ready`` arrives 355 ps into the cycle by its budget and then passes
through the scheduler's request-slot selection before a register. The other
leading paths run from the bank pairs' read registers into the crossbar's
master registers across the die (about 900 ps before repair) and through the
decoders' code-table lookup. The clock tree gives 377 to 446 ps of latency and
68 ps of skew on ``core_clk``. Hold repair added about 5,900 buffers, most of
them on the macros' inputs, whose clock is taken about 40 ps early.

Global routing left 2 tracks of overflow at the channel mouths beside the
macro row, and detailed routing cleared them with no router violation.

========================  ==========  ===========  =========
Figure                    Placement   Clock tree   Route
========================  ==========  ===========  =========
WNS (ps)                  -381        -198         -182
TNS (ns)                  -122.5      -20.9        -48.0
Hold WNS (ps)             not run     +1.3         +0.9
Overflow (tracks)         n/a         n/a          2, then 0
Router violations         n/a         n/a          0
========================  ==========  ===========  =========

3 Next
======

The port path needs the scheduler to take ``req_ready`` into a register (a
request output with a skid register), and the crossbar's return path a pair
channel register nearer the master. Neither is done. Sign-off timing, DRC, LVS,
antennas, power and IR drop were not run on this layout.
