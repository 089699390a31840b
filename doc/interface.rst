.. ============================================================================
.. interface.rst : ports, registers and resets of the decoder pool
.. ============================================================================

=================================================
EUROPA-LDPC decoder pool: interface specification
=================================================

1  Overview
===========

The pool ``ldpc_pool`` takes descriptors, asks the flash side for soft reads
of each codeword, decodes them and returns the data bits with one completion
per codeword. All data ports run on ``core_clk``, and the register ring runs
on ``ring_clk``, which is asynchronous to it. Every valid/ready handshake
transfers at a rising edge where both are high. A valid output holds its data
until it is accepted. This document gives what is seen at the ports and in
the registers. The algorithm and the timing inside the pool are given in the
design specification.

The only parameter is NUM_DECODERS (2 to 4, default 2).

2  Ports
========

The ports are listed in the following table. Widths are in bits.

==================  ===  =====  ===========  ==============================================
Port                Dir  Width  Clock        Function
==================  ===  =====  ===========  ==============================================
``core_clk``        in   1                   core clock, 709.2 ps
``core_rst_n``      in   1      async        core reset, active low
``ring_clk``        in   1                   ring clock, 10 ns or longer
``ring_rst_n``      in   1      async        ring reset, active low
``ring_in_valid``   in   1      ring         ring frame valid
``ring_in_data``    in   64     ring         ring frame
``ring_out_valid``  out  1      ring         ring frame valid
``ring_out_data``   out  64     ring         ring frame
``scan_en``         in   1                   scan shift enable, clock-gate test enable
``scan_in``         in   16                  scan chain inputs, chain 15 on ``ring_clk``
``scan_out``        out  16                  scan chain outputs, low until stitched
``rd_tdata``        in   128    core         soft-read beat
``rd_tvalid``       in   1      core         soft-read beat valid
``rd_tready``       out  1      core         soft-read beat ready
``rd_tlast``        in   1      core         last beat of a packet (beat 71)
``rd_tid``          in   6      core         slot [2:0] and read number [5:3]
``desc_valid``      in   1      core         descriptor valid
``desc_ready``      out  1      core         descriptor ready
``desc_data``       in   64     core         descriptor
``dec_tdata``       out  128    core         decoded data beat
``dec_tvalid``      out  1      core         decoded beat valid
``dec_tready``      in   1      core         decoded beat ready
``dec_tlast``       out  1      core         last beat of a codeword (beat 63)
``dec_tuser``       out  8      core         command tag of the codeword
``req_valid``       out  1      core         soft-read request valid
``req_ready``       in   1      core         soft-read request ready
``req_data``        out  64     core         soft-read request
``cpl_valid``       out  1      core         completion valid
``cpl_ready``       in   1      core         completion ready
``cpl_data``        out  64     core         completion
==================  ===  =====  ===========  ==============================================

``core_clk`` runs at 1.41 GHz. ``ring_clk`` runs at 100 MHz or slower, at
any phase to ``core_clk``.

3  Descriptors, requests and completions
========================================

3.1  Descriptors
----------------

A descriptor names one codeword. Its fields are given in the following table.

========  ====================================================
Bits      Field
========  ====================================================
[7:0]     command tag
[8]       last codeword of the command
[23:9]    reserved, ignored
[63:24]   flash address (40 bits)
========  ====================================================

``desc_ready`` is high while CONTROL.enable is 1, no commit is pending and a
slot is free for the descriptor. It follows a CONTROL write by one cycle, and
it is low after every core reset until software sets CONTROL.enable. When a
completion frees a slot, ``desc_ready`` is high from the second edge after
the one at which the completion is accepted. Accepted
descriptors are ranked by age in the order of acceptance.

3.2  Soft-read requests
-----------------------

A request asks for one read of one codeword. The first request of a codeword
follows its acceptance, and every later request follows a pass that ended
unconverged with read budget left. A slot has at most one request
outstanding, so at most five are outstanding in all. Requests leave oldest
codeword first, and ``req_valid`` is low for at least one cycle after each
accepted request. The fields are given in the following table.

========  ====================================================
Bits      Field
========  ====================================================
[7:0]     command tag
[10:8]    slot (0 to 4)
[13:11]   read number (1 to 7)
[23:14]   zero
[63:24]   flash address
========  ====================================================

3.3  Completions
----------------

Each codeword gets one completion, after its last data beat has been
accepted. The fields are given in the following table.

========  ============================================================
Bits      Field
========  ============================================================
[7:0]     command tag
[8]       last codeword of the command
[9]       failed: the read budget was spent unconverged
[12:10]   reads used (1 to 7)
[20:13]   iterations over all passes, saturating at 255
[23:21]   slot
[63:24]   flash address
========  ============================================================

4  Soft-read stream
===================

A soft read is one packet of 72 beats on ``rd_*`` that answers one request.
``rd_tid`` carries the request's slot and read number, and it must be the same
on every beat of a packet. Beat t (0 to 71) carries block columns 4t to
4t + 3: bit i of block column 4t + q is ``rd_tdata[32q + i]``, and a 1 means
that the cell read below the read's threshold. ``rd_tlast`` must be high on
beat 71 only. Packets must not interleave, and the flash side may answer
outstanding requests in any order.

A packet matches when its slot is waiting for a read and its read number is
the one requested. A slot waits for its read from the cycle after its
request is first offered on ``req_*``, so a packet may start in the cycle
after the request is accepted. A matching packet is merged. The pool takes 72
beats of it and ignores ``rd_tlast``. Any other packet is stale. Its beats are
taken and discarded up to and including the one with ``rd_tlast``, and STALE
counts the packet when that beat is taken. ``rd_tready`` can be low for a
while within a packet while the merge waits for its bank cycles, and at the
first beat of a packet until the previous packet is merged.

The pool cannot tell a late packet from a valid one with the same slot and
read number. The flash side shares ``core_rst_n`` with the pool and must drop
every request and every packet in progress when it is reset.

5  Decoded data stream
======================

A codeword leaves as 64 beats on ``dec_*``. Beat t (0 to 63) carries block
columns 4t to 4t + 3 in the layout of the soft reads: ``dec_tdata[32q + i]``
is the hard decision of bit i of block column 4t + q, 1 when its posterior is
negative. ``dec_tlast`` is high on beat 63 and ``dec_tuser`` holds the command
tag on every beat. A failed codeword delivers the hard decisions of its last
pass. The completion of a codeword follows its last beat, and the next
codeword's first beat follows the acceptance of that completion.

Codewords of one command tag leave in descriptor order. A codeword is
eligible when it has finished and no older codeword with the same tag is
still in the pool, and the oldest eligible codeword leaves first, so commands
may finish in any order.

6  Requests that meet
=====================

Where two requests can meet on one slot, register or port, the outcome is
fixed as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Descriptor accepted in the cycle of a CONTROL write that sets the
       commit bit
     - It is decoded under the old configuration, and the commit waits until
       it has left.
   * - Staged register written while a commit is pending
     - It is included in the commit when performed before the cycle in which
       the pool empties.
   * - Table, offset or budget written during traffic
     - It is staged only, and no codeword sees it before a commit.
   * - CONTROL written with bit 1 = 0 while a commit is pending
     - The commit stays pending, and bit 0 takes the written value.
   * - Packets for two waiting slots
     - They are accepted in either order and merged one at a time.
   * - Second packet for the same slot and read
     - The second packet is stale.
   * - Packet for a slot that is not waiting, or with another read number
     - The packet is stale.
   * - Codewords of one command finishing out of order
     - They are delivered in descriptor order.
   * - Equal tags on codewords of different commands
     - They are treated as one command and delivered in descriptor order.
   * - Ring request to a node with an access in flight
     - The request is answered in place with status 2.
   * - Counter read in the cycle of a counted event
     - Either value can be read, because counters follow their events within
       three core cycles.
   * - Counter cleared in the cycle of a counted event
     - The event is counted in the new value. ITERATIONS takes the iterations
       of a pass reported in that cycle, and ITERATION_MAX the length of an
       iteration that ends in it. An event at the ports close to the clear is
       counted exactly once, either in the discarded value or in the new one.
   * - Clear and read of one counter
     - They cannot meet in the core, because the node has one access in
       flight and answers any other request with status 2. They are performed
       in the order in which the node starts them, and a read started after
       the clear returns the count since the clear.
   * - Two clears of one counter in a row
     - Each is its own access. The count after the second runs from the
       second, and events counted between the two are discarded.
   * - Counter cleared while a commit is pending
     - The counters are not staged, so the clear is performed at once. The
       commit stays pending and completes as it would without the clear.
   * - Core reset during a clear
     - The node answers with status 3 and the request's data, or with status
       0 where the core's acknowledge reached it before it saw the reset. The
       reset clears every counter, so the counter reads 0 afterwards in
       either case. A request still high when the register file leaves reset
       would be performed again, but a core reset of the minimum length of
       section 9.4 makes the node withdraw it first. Software repeats the
       clear once the node stops answering with status 3. Until
       CONTROL.enable is set the pool is empty and ``desc_ready`` is low, so
       only STALE can count in the meantime, from packets taken from core rise
       edge 4 on (section 9.3). A clear repeated before CONTROL.enable is set
       therefore discards at most those stale packets, and one repeated later
       also discards the events of the new traffic.
   * - Ring reset after the node has started a clear
     - The clear is performed in the core and its answer is lost. Software
       can repeat it, and the count then runs from the repeated clear.
   * - Write to ID, STATUS, ACTIVE_OFFSET, ACTIVE_BUDGET or INFO
     - The access is answered with status 0 and has no effect.
   * - Access to an unmapped address
     - The access is answered with status 1 and has no effect.

7  Register ring
================

7.1  Frame
----------

The ring carries one 64-bit frame per ``ring_clk`` cycle when its valid is
high, with no back-pressure. The frame fields are given in the following
table.

========  ============================================================
Bits      Field
========  ============================================================
[31:0]    data
[39:32]   register address (word address)
[43:40]   hop count
[44]      write
[45]      response
[47:46]   status
[63:48]   reserved, forwarded unchanged
========  ============================================================

The status codes are given in the following table.

======  ==================  ==============================================
Status  Name                Meaning
======  ==================  ==============================================
0       OK                  access performed
1       bad address         no register at the address, nothing changed
2       busy                node had an access in flight, nothing changed
3       core in reset       core reset seen, access not performed
======  ==================  ==============================================

7.2  Node behaviour
-------------------

Every frame passes the node with one ``ring_clk`` cycle of latency. The node
treats an incoming frame as given in the following table.

====================================  ==========================================================
Incoming frame                        Output one cycle later
====================================  ==========================================================
not valid                             empty, or the node's pending answer
response                              forwarded unchanged
request, hop count not 0              forwarded with the hop count less 1
request, hop 0, core reset seen       turned into a response in place with status 3, other
                                      fields unchanged
request, hop 0, access in flight      turned into a response in place with status 2, other
                                      fields unchanged
request, hop 0, otherwise             consumed (output empty) and started as an access
====================================  ==========================================================

The answer of an access is inserted once the core has released the
handshake, in the first cycle whose incoming frame is not valid. It carries
response 1, hop 0, the request's address, write bit and reserved field, the
status (0 or 1), and in the data field the read data of a read (0 with
status 1) or the write data of a write. The node has an access in flight
from the consumption of its request until its answer has left. At the
nominal clocks on an idle ring the answer leaves 7 ring cycles after the
request was consumed, so a master that sends its next request after the
answer never finds the node busy. An access that a core reset cuts short is
answered with status 3 and the request's data field.

8  Registers
============

8.1  Register map
-----------------

Registers are 32 bits wide at word addresses. Bits not listed read as 0 and
ignore writes. The register map is given in the following table.

==========  ===============  ======  =============  ==================================================
Address     Name             Access  Reset          Fields
==========  ===============  ======  =============  ==================================================
0x00        ID               RO      0x4C445043     identification
0x01        CONTROL          RW      0x0            [0] enable, [1] commit (write 1 to request, reads
                                                    1 while pending)
0x02        STATUS           RO                     [0] commit pending, [1] pool empty, [6:2] busy
                                                    slots, [10:7] busy decoders
0x03        OFFSET           RW      0x0            [3:0] staged offset
0x04        BUDGET           RW      0x708          [7:0] staged pass budget, [10:8] staged read budget
0x05        ACTIVE_OFFSET    RO      0x0            [3:0] active offset
0x06        ACTIVE_BUDGET    RO      0x708          [7:0] active pass budget, [10:8] active read budget
0x07        INFO             RO      NUM_DECODERS   [2:0] decoder count
0x08        RECEIVED         WC      0              descriptors accepted
0x09        CONVERGED        WC      0              codewords that converged
0x0A        FAILED           WC      0              codewords that spent the read budget
0x0B        REQUESTED        WC      0              soft-read requests accepted by the flash side
0x0C        ITERATIONS       WC      0              iterations over all passes
0x0D        STALE            WC      0              stale packets discarded (section 4)
0x0E        ITERATION_MAX    WC      0              [11:0] longest iteration in core cycles
0x40-0x62   LLR_TABLE        RW      0x0            [5:0] staged entry T[n][l], entry address - 0x40
==========  ===============  ======  =============  ==================================================

Every other address is answered with status 1. RO registers are read only,
RW registers are read and written, and WC registers are read and cleared by a
write of any data (write clears). The WC access of the counters is new in
release 1.2. In release 1.1 (commit 9cb6919) the counters are RO.

The counters are 32 bits and wrap. ITERATION_MAX holds the longest time
between two layer-0 starts of one pass since the last core reset or clear,
saturating at 4,095. It reads 2,816 once any pass has run two iterations
since then.
LLR_TABLE entry n(n + 1)/2 - 1 + l holds T[n][l] for read count n (1 to 7)
and level l (0 to n), as 6-bit two's complement. Reads of OFFSET, BUDGET and
LLR_TABLE return the staged values. A pass budget of 0 acts as 1, and so
does a read budget of 0. ACTIVE_BUDGET reads the fields as committed, so a 0
reads 0. In STATUS, bit 2 + s is set while slot s is not free, and bit 7 + d
while decoder d holds a codeword, from the frame in which it takes the
codeword until it has reported the end of the pass. The bits of decoders not
built read 0.

A write to a counter clears it and is answered with status 0 and the write
data. The register file performs the clear in one core cycle, in which the
counter takes 0 plus the event of that cycle, so no event is lost to a clear.
ITERATIONS then holds the iterations of a pass reported in that cycle, if
any, and ITERATION_MAX the length of an iteration that ends in it. A read
that follows the answer returns the count since the clear. Events that a
counter took before the clear are discarded with the old value, so a read
followed by a clear loses the events counted between the two accesses.
Writes to ID, STATUS, ACTIVE_OFFSET, ACTIVE_BUDGET and INFO are answered with
status 0 and change nothing.

No register is cleared by a read, because a reset in mid-handshake can repeat
an access. A clearing read whose answer a ring reset drops would lose its
count.

8.2  Configuration commit
-------------------------

OFFSET, BUDGET and LLR_TABLE are staged. A write of CONTROL with bit 1 set
makes a commit pending. While it is pending, ``desc_ready`` is low. In the
first cycle in which no codeword is in the pool, the staged values are
copied to the active set and the commit clears. Every write of CONTROL also
writes the enable bit, so a commit that keeps the pool accepting is a write
of 0x3. After a core reset the active table is all zero, so software writes
the table, offset and budgets and then writes CONTROL with 0x3.

9  Resets
=========

9.1  Core reset
---------------

A core reset alone clears the slots, the decoders, the scheduler, the
soft-read path, the output unit and the register file to their reset values.
Codewords in the pool are lost without completion, a packet on ``dec_*`` stops
where it is, and outstanding requests are forgotten. The SRAM contents are
kept but are never read before they are written again. The ring node answers
every access with status 3 while it sees the core reset.

9.2  Ring reset
---------------

A ring reset alone clears the ring node and its side of the handshake.
Decoding continues and every register keeps its value. An access that the
node has started before the reset is performed in the core, and its answer is
lost. Frames that arrive while the node is in reset are dropped and not
forwarded.

9.3  Quiet windows
------------------

Edge 1 is the first rising edge of the reset's own clock that samples the pin
at its new level, so a pin change close to an edge can count one edge later.
The windows are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edges
     - Seen at the ports
   * - Core fall, edges 1 to 3
     - Every core port still transfers, and what is taken is cleared.
   * - Core fall edge 4 to rise edge 3
     - ``rd_tready``, ``desc_ready``, ``req_valid``, ``dec_tvalid`` and
       ``cpl_valid`` are low. ``rd_tvalid``, ``desc_valid``, ``dec_tready``,
       ``req_ready`` and ``cpl_ready`` are ignored.
   * - Core fall, 2 to 3 ring edges after core edge 3
     - The ring node starts answering with status 3 and abandons an access in
       flight with status 3.
   * - Core rise, edge 4
     - ``rd_tready`` is high, and a beat taken there is stale. ``desc_ready``
       stays low until CONTROL.enable is set. The outputs are idle.
   * - Core rise, 2 to 3 ring edges after core edge 3
     - The ring node stops answering with status 3.
   * - Ring fall, edges 1 to 3
     - The node still takes frames. Those taken at edges 1 and 2 are
       forwarded and one taken at edge 3 is dropped. A request for the node
       taken at edges 1 to 3 is performed and its answer is lost.
   * - Ring fall edge 4 to rise edge 3
     - ``ring_out_valid`` is low and ``ring_in_valid`` is ignored.
   * - Ring rise, edge 4
     - The first frame is taken normally.

9.4  Minimum lengths
--------------------

The minimum lengths are given in the following table and derived in the
design specification. They hold for each reset alone and for both together.

==============  ===================================================================
Pin             Held low for at least
==============  ===================================================================
``core_rst_n``  64 ``core_clk`` cycles, and 4 ``ring_clk`` plus 4 ``core_clk`` cycles
``ring_rst_n``  8 ``ring_clk`` cycles
==============  ===================================================================

At the nominal clocks the core reset is 45.4 ns long. Both clocks must run
while either reset is low.

10  Testbench case files
========================

The testbench reads one folder of ``tests/cases`` per run, named by the run's
``+test=`` name and written by ``model/make_cases.py``. All files are hex,
one value per line, for ``$readmemh``. The files are given in the following
table.

=======================  ===========================================================================
File                     Content
=======================  ===========================================================================
``config.hex``           32-bit words: [0] offset, [1] pass budget, [2] read budget, [3] codeword
                         count N, [4..38] table entries 0 to 34, [39] second-configuration flag,
                         and when the flag is set [40] offset, [41] pass budget, [42] read budget,
                         [43] first codeword of the second configuration, [44..78] its table
``descriptors.hex``      N values of ``desc_data`` in sending order, ``desc_data[39:24]`` holds the
                         codeword index and ``desc_data[63:40]`` is 0x5A5A5A
``reads.hex``            128-bit beats, beat t of read n of codeword i at line
                         ((7i + n - 1) x 72 + t), zero for reads that a codeword never needs
``expected_data.hex``    128-bit beats, beat t of codeword i at line 64i + t
``expected_status.hex``  N 32-bit words: [7:0] iterations over all passes, [10:8] reads used,
                         [11] failed
=======================  ===========================================================================

Unused lines of ``config.hex`` are zero, and table entries are 6-bit two's
complement in the low bits.
