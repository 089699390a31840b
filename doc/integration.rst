.. ============================================================================
.. integration.rst : chip integration notes for the decoder pool
.. ============================================================================

============================================
EUROPA-LDPC decoder pool: integration notes
============================================

1  Block
========

``ldpc_pool`` is a flat hard macro in ASAP7 with 19 SRAM macros, signed off at
SS, 0.63 V, 100 C with 5% OCV, and for hold also at FF. It sits south of its
flash-channel neighbour, which abuts its north edge. The controller carries
two pools. The outline is fixed at RTL freeze from the first synthesis and is
to be filled in, and the planned core is near 384 x 274 um. The block is not
signed off yet, and no hand-off view has been built.

2  Pins
=======

Every wide port is on the north edge in the order of the flash-channel
neighbour, on M5, west to east and each bus LSB first:

- ``rd_tdata[0..127]``, ``rd_tvalid``, ``rd_tready``, ``rd_tlast``, ``rd_tid[0..5]``
- ``desc_valid``, ``desc_ready``, ``desc_data[0..63]``
- ``dec_tdata[0..127]``, ``dec_tvalid``, ``dec_tready``, ``dec_tlast``, ``dec_tuser[0..7]``
- ``req_valid``, ``req_ready``, ``req_data[0..63]``
- ``cpl_valid``, ``cpl_ready``, ``cpl_data[0..63]``

That is 474 pins. The ring, clocks, resets and scan are on the west edge on
M4, north to south:

- ``ring_in_valid``, ``ring_in_data[0..63]``, ``ring_out_valid``, ``ring_out_data[0..63]``
- ``ring_clk``, ``ring_rst_n``, ``core_clk``, ``core_rst_n``
- ``scan_en``, ``scan_in[0..15]``, ``scan_out[0..15]``

That is 167 pins. The pin order is checked on the placed design. Signals use
M1 to M7 inside the block, and M8 and M9 carry its power grid, so no chip
signal may cross the block.

3  Clocks
=========

The clocks are given in the following table.

============  ==================================  ==========================================
Clock         Functional mode                     Notes
============  ==================================  ==========================================
``core_clk``  1.41 GHz (709.2 ps)                 setup uncertainty 21 ps, hold 8 ps
``ring_clk``  100 MHz (10 ns)                     asynchronous to ``core_clk``
Scan shift    100 MHz on both clocks              ``scan_en`` at 1, 16 chains, chain 15 on
                                                  ``ring_clk``
============  ==================================  ==========================================

Both clocks enter on the west edge and are balanced inside the block. The
crossing between them is a handshake through two-flop synchronizers inside
the block, and the chip needs no constraint between them beyond treating
them as asynchronous.

4  Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and
synchronized inside the block. Their quiet windows at the ports and their
minimum lengths are given in the interface specification, section 9. Both
clocks must run while either reset is low.

The north neighbours share ``core_rst_n`` with the pool. With it they must
drop every outstanding soft-read request and any packet in progress on
``rd_*`` and ``dec_*``, because the pool cannot tell a packet that answers a
request from before the reset from a valid one. The ring neighbours should
share ``ring_rst_n``, because a node in ring reset drops the frames that reach
it.

5  Timing budgets
=================

The port budgets are given in the following table. Each budget is the
external delay on either side of the boundary, with a minimum of 0 ps, and
the neighbour abuts. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs
carry 2 fF.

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

The Liberty views of the block carry the timing of these ports at both
corners. Their SRAM arcs rest on typical-only views with a 10% derate, so
they are estimates.

6  Soft-read return time
========================

With four decoders and one spare slot, every decoder stays busy only while
the flash side returns a soft read within about 4,900 core cycles (3.5 us)
of the request's acceptance, for codewords that need eight iterations. The
figure shrinks in proportion for codewords that converge sooner, and it
grows to about 14,400 cycles with three decoders and 33,000 with two. The
derivation is in the design specification, section 9.3. A slower return
does not lose data, but the pool then retires fewer codewords than the
5,800-cycle target.

7  Power
========

The figures to use for the power grid and IR drop are given in the following
table.

=============================  =====  ==========  ==============
Item                           Count  Per item    Total
=============================  =====  ==========  ==============
256x256 macro, active          12     4 mW        48 mW
256x128 and 64x256 macros      7      2 mW        14 mW
Standard cells                                    to be measured
=============================  =====  ==========  ==============

The cell power is to be measured by the power run on the activity of the
sustained workload (test=workload). The block holds static IR drop to 3% per
rail from its M8 and M9 straps. The chip grid's own drop adds to it, so the
chip must share its IR-drop limit between the levels.

8  Hand-off views
=================

The Makefile builds the views listed in the following table from the routed
database.

================  =================================================================
View              Content
================  =================================================================
GDS               merged layout with the SRAM macros
LEF               abstract with pins, obstructions and the M8 and M9 straps
Liberty           timing model at the slow and the fast corner
Netlist           Verilog gate-level netlist with scan stitched
SPEF              extracted parasitics
SDC               constraints of the ``func`` and ``shift`` modes
Pin order         north and west edges as placed
================  =================================================================

None of the views has been built yet. Every timing figure in them rests on
the typical-only SRAM models and is an estimate.
