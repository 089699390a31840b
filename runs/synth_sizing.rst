================================
Run S1 and S2: first synthesis
================================

1 Result
========

The first synthesis of the full RTL with four decoders (run S1) gave
150,346 cells and 37,428 registers. Sign-off of an ASAP7 block fits this
machine up to about 110,000 synthesized cells, so the design could not be
signed off at that size. The count by unit showed where the cells were.

========================  =========  =========
Unit (S1, units kept)     Cells      Registers
========================  =========  =========
Crossbar                  62,942     22,600
Each decoder (x4)         15,400     2,180
Soft-read path            13,107     4,180
Output unit               3,008      906
Register file             2,979      743
Pool scheduler            2,608      530
========================  =========  =========

Every ASAP7 scan flop has only an inverted output, so each register is
followed by an inverter and registers count about twice in cells. The
crossbar carried the full register set of all six master ports, including the
ports of decoders that a smaller pool does not have, and the output unit's
port carried write registers and full read words although that unit only reads
hard decisions.

2 Fix
=====

``NUM_DECODERS`` was set to 2, the value that comes nearest 80,000 placed cells
within the accepted range of 2 to 4. The crossbar now builds registers only for
the decoders that exist, and the output unit's port returns only the 32
posterior signs. The workload still meets the goal, because the goal counts
decoder cycles per codeword (section 3 of the specification).

======================  ===========  ===========
Figure                  S1 (4 dec.)  S2 (2 dec.)
======================  ===========  ===========
Cells                   150,346      94,071
Registers               37,428       28,547
Area (um2, with SRAMs)  65,752       54,966
SRAM macros             19           17
SLVT share              not counted  2.0%
Layout estimate slack   -4 ps        +4 ps
======================  ===========  ===========

S2 is the synthesis of commit 8a1e723 (``make synth``). The slack is the
synthesis tool's estimate with wires and the clock tree included. Its plain
report with ideal clocks and unbuffered high-fanout nets reads -269 ps, on the
code-table lookup in the decoders.

3 Not checked
=============

Three decoders (125,568 cells) were synthesized once to bound the choice and
are not recorded further. The 19-macro outline of the plan changes to 17
macros, and the floorplan is derived from S2.
