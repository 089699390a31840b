.. ============================================================================
.. spec.rst : specification of the decoder pool
.. ============================================================================

==============================================
EUROPA-LDPC decoder pool: design specification
==============================================

1  Design
=========

EUROPA-LDPC is the soft-decision LDPC decoder pool of an SSD controller. It is
hardened as one flat macro, ``ldpc_pool``, in ASAP7 at 1.41 GHz. A controller
carries two pools, each serving eight flash channels. Only reads that failed
hard-decision decoding reach the pool, so sustained soft-path throughput
matters more than peak.

Descriptors arrive on a 64-bit valid/ready port and each one names a 1 KB
codeword in flash. The pool requests a soft read, merges up to seven reads of
the page into a 3-bit level per bit, maps each level to a 6-bit LLR through a
programmable table and decodes the codeword with one of NUM_DECODERS layered
offset min-sum decoders. Five codeword slots are shared by the decoders, the
soft-read path and the output unit. A codeword that spends its pass budget
unconverged gives up its decoder, keeps its saved messages and asks for
another read. Decoded data leaves on a 128-bit AXI4-Stream in descriptor order
within each command, followed by one completion per codeword. A register ring
on its own clock holds the LLR table, the offset, the budgets and the
counters.

The main figures are given in the following table.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Code                                   quasi-cyclic, 9,216 bits, 8,192 data bits
Circulant size                         32
Base matrix                            32 block rows x 288 block columns
Column weight                          4
Decoders (NUM_DECODERS)                2 (range 2 to 4)
Codeword slots                         5
Core clock                             1.41 GHz (709.2 ps)
Ring clock                             100 MHz, asynchronous
Iteration time                         2,816 cycles in the workload (runs B5
                                       and R7, limit 2,900)
Codeword interval, 2 decoders          10,670 cycles in the workload (runs B5
                                       and R7), at most 11,308 for eight
                                       iterations (limit 11,600)
SRAM macros                            17
Placed cells                           138,937 besides taps and macros (run
                                       R9, release 1.2)
=====================================  ==========================================

The plan gave four decoders, 19 SRAM macros and about 80,000 placed cells.
The 80,000 placed cells were the plan's estimate before any synthesis, and
the estimate was corrected after the first synthesis and layout (section 14
and run L1). The design is neither padded nor cut to meet it. With two
decoders the pool has 17 macros, and the interval limit of 11,600 cycles
follows from the locked 23,200 decoder-cycles a codeword (section 9.1).

There is one level, ``ldpc_pool``, with no hardened partition. The ports,
register map, field layouts and reset windows are given in the interface
specification. The integration notes give the pin order, the port budgets and
the figures needed by the chip.

2  Code
=======

The code is quasi-cyclic with 32-bit circulants. The base matrix has 32 block
rows (layers) and 288 block columns, so a codeword has 9,216 bits and 1,024
checks. Every block column has weight 4 and every layer holds 36 circulants.
Circulant (L, k) joins check j of layer L (j = 0 to 31) to bit (j + s) mod 32
of block column c, where c and s are the column and shift of circulant k.

The base matrix is generated from a fixed seed (20260411) by the code
generator, ``model/code_gen.py``. Its output, ``model/base_matrix.txt``, and
the generated package ``ldpc_code_pkg`` are committed. The matrix meets the
following rules, which ``model/code_gen.py --check`` verifies on the committed
file:

1. Each layer holds six block columns of each residue of the column number
   modulo 6. Circulant k of a layer lies in bank pair k mod 6, and the
   circulants are listed as k = 6i + r, where r is the residue and i counts
   that residue's columns in ascending order.
2. The Tanner graph has no 4-cycle.
3. Information occupies block columns 0 to 255 (8,192 bits). Every column
   has even weight, so the parity rank is at most 1,023. The parity rank is
   1,023 and the surplus position is bit 8192 (block column 256,
   bit 0), which is fixed at zero.

The encoder is systematic. The 1,023 parity positions other than the surplus
bit are solved from the information bits by the reference model. Every
column's four layers are numbered by rank in ascending layer order, and that
rank (edge index 0 to 3) selects the column's edge sign for the layer.

3  Decoding algorithm
=====================

Decoding is layered, one layer at a time, layers 0 to 31 in order and
circulants in their listed order. Lane j of a decoder works on check j of the
layer, so 32 checks are updated in parallel.

A layer runs in two phases. Phase 1 reads each circulant's posteriors and
edge signs, rebuilds the old check-to-variable value (c2v) from the layer's
saved check-row state and the edge sign, forms the variable-to-check value
(v2c), stores v2c beside the sign of the posterior that it came from, and
updates the running minimum, second minimum, index and parity of each check.
Ties for the minimum keep the lower circulant index. The new edge sign is the
sign of v2c. Phase 2 rebuilds the new c2v from the new state and writes the
posterior v2c + c2v back. The new state is saved as the layer's old state for
the next iteration. The first iteration of a codeword's first pass takes
every old c2v as zero, so the check-row store needs no clearing.

The arithmetic of one layer, per lane, is given below. It is the arithmetic
of the reference model, ``model/ldpc_model.py``, which is the golden source of
the testbench.

::

   Phase 1, k = 0 .. 35 (state N starts at min1 = 15, min2 = 15, idx = 0, par = 0)
     P        = posterior of the lane's bit, es = its edge sign for this layer
     c2v_old  = 0 in the first iteration of the first pass, else c2v(O, k, es)
     v2c      = sat7(P - c2v_old), stored with sign(P); new edge sign = v2c < 0
     m        = min(|v2c|, 15)
     m < N.min1 : N.min2 = N.min1, N.min1 = m, N.idx = k
     else m < N.min2 : N.min2 = m
     N.par   ^= (v2c < 0), h ^= sign(P)

   Phase 2, k = 0 .. 35
     P'       = v2c + c2v(N, k, v2c < 0), written back
     changed  = sign(P') differs from the stored sign(P) in any lane

   c2v(S, k, es): mag = (S.idx == k) ? S.min2 : S.min1
                  mag = max(mag - offset, 0), negative when S.par ^ es

The stop rule uses a 32-bit mask of verified layers for each codeword. The
mask is cleared at the start of every pass. Phase 1 marks the layer verified
when every one of its 32 checks has even parity of the posterior signs that
it read (h = 0 in every lane). A circulant whose posterior sign changed in
phase 2 clears the mask bits of all four layers of its block column, and
clearing wins over marking. The decoder stops at the end of the layer in
which the mask becomes full. Every check has then been satisfied by hard
decisions that have not changed since, so the codeword is valid.

An iteration is counted when its layer 0 starts. A pass ends converged, or
unconverged at the end of layer 31 of its last iteration (the pass budget).
An unconverged codeword asks for another read while its read budget lasts,
and fails when the budget is spent.

4  Number formats
=================

All arithmetic is two's complement and saturates where stated. The formats
are given in the following table.

===========================  ======  ===============================================
Quantity                     Bits    Format
===========================  ======  ===============================================
Channel LLR T[n][l]          6       two's complement, from the LLR table
Posterior P                  8       two's complement, saturating (-128 to 127)
Stored v2c                   7       two's complement, saturating (-64 to 63)
Message into the check       1 + 4   sign of v2c, magnitude min(abs(v2c), 15)
c2v                          5       -15 to 15
Check-row state              16      min1 [3:0], min2 [7:4], idx [13:8], par [14]
Offset                       4       unsigned, max(magnitude - offset, 0)
Level                        3       count of ones over the reads, 0 to 7
===========================  ======  ===============================================

The LLR table holds one entry T[n][l] for each read count n (1 to 7) and
level l (0 to n), which is 35 entries at index n(n + 1)/2 - 1 + l. The
meaning of a level depends on how many reads made it, so each read count has
its own row. Read n of a bit with stored level l and read bit b updates the
bit as follows:

- n = 1: P = T[1][b], the level becomes b and the four edge signs are cleared.
- n > 1: P = sat8(P + T[n][l + b] - T[n-1][l]), the level becomes l + b and
  the edge signs are kept.

The sum is formed at full width and saturated once.

5  Value bounds
===============

A posterior can be written as P = T + S + d. T is the bit's current table
entry, S is the sum of its four current c2v values (within -60 to 60) and d
is the error left by v2c clamps. Without a clamp, d is zero and the posterior
lies within the table's range widened by 60.

A clamp at -64 sets d = -64 - T - (sum of the other three c2v), which is at
most -19 - T. A positive d therefore needs T <= -20 at the time of the clamp,
and the mirror case at +63 needs T >= 19. Hence d stays within -13 to 13, and
it stays with the bit when a later read changes T. A bit whose table entry
moves from T1 at a clamp to T2 later reaches at most T2 - T1 + 41 (or at
least T2 - T1 - 42 in the mirror case). This gives two ranges:

- For tables with no step of 51 or more along a bit's read chain, the
  posterior stays within -92 to 91.
- For any table, the posterior stays within -105 to 104. A table whose
  entries step between -32 and +31 from read 1 to read 2 reaches -105 and
  104.

The reference model's bound check (``model/ldpc_model.py --bounds``) derives
both ranges and confirms them. Its output is quoted below.

::

   derived posterior range: channel table -92..91, step table -105..104
   directed sequence on the step table: posterior -105 and 104
   walk, 50 arbitrary tables: posterior seen -103..99, within the derived range

Both ranges assume that the table is not rewritten during a codeword, which
the configuration commit of section 11 guarantees. The 8-bit posterior clamp
of the soft-read merge is therefore never reached in legal operation. It is
kept as a guard and excluded from coverage and mutation with that reason.
Phase 2 needs no clamp in the RTL, because v2c + c2v stays within -79 to 78.

The 7-bit v2c clamp is reached in normal decoding once table values reach
about 19 to 25 in magnitude, which table A of the testbench cases does from
read 5. The cases of test=rereads with 5 to 7 reads clamp v2c between 3,121
and 10,467 times each, according to the case generator's table.

6  Units
========

The units and their modules are listed in the following table. Every SRAM,
clock gate and synchronizer sits behind a wrapper.

=====================  ======================================  ===============================================
Unit                   Modules                                 Function
=====================  ======================================  ===============================================
Soft-read path         ``soft_read``, ``soft_read_entry``,     takes ``rd_*`` packets, merges each read into
                       ``column_queue``                        posteriors, levels and edge signs
Pool scheduler         ``pool_sched``                          descriptors, slot states, age order, requests,
                                                               decoder and output offers
Crossbar               ``xbar``                                six masters to six bank pairs on the frame and
                                                               slot table, frame counter, rotators
Bank pair (x6)         ``bank_pair``                           posterior and level macros with pin and read
                                                               registers
Decoder (x N)          ``ldpc_decoder``, ``decoder_control``,  32 lanes, phase 1 and 2 datapath, message
                       ``decoder_lane``, ``circulant_lookup``  memory, stop rule, budgets
Check-row store        ``check_store``                         three macros of check-row state, time-shared
Output unit            ``out_unit``                            hard decisions of columns 0 to 255, ``dec_*``
                                                               stream, completions
Register ring node     ``ring_node``                           ring protocol on ``ring_clk``, handshake to the
                                                               core
Register file          ``regfile``                             LLR table, offset, budgets, control, status,
                                                               counters
Clock and reset        ``clock_gate``, ``sync_cell``,          ICG wrapper, two-flop synchronizer, reset
                       ``reset_sync``                          synchronizers
SRAM wrappers          ``sram_256x256``, ``sram_256x128``,     one per macro type
                       ``sram_64x256``
Code tables            ``ldpc_pkg``, ``ldpc_code_pkg``         constants, generated base matrix and slot table
=====================  ======================================  ===============================================

7  Memories
===========

All macros are single-port ASAP7 fakeram macros without write masks, so every
write carries a whole word. A read address sampled at one edge gives data in
the following cycle. The memories are listed in the following table.

===============  =====  ====================  ============================================================
Use              Count  Macro                 Organization
===============  =====  ====================  ============================================================
Posteriors       6      ``fakeram7_256x256``  pair p holds columns c with c mod 6 = p, word slot x 48 + c/6,
                                              bit i of the column at [8i+7:8i], 240 of 256 words
Levels, signs    6      ``fakeram7_256x256``  same address, bit i at [7i+6:7i]: level [2:0], edge sign e at
                                              bit 3 + e, bits [255:224] zero
Check-row state  3      ``fakeram_256x128``   macro L mod 3, word slot x 44 + (L/3) x 4 + w, checks 8w to
                                              8w + 7 of 16 bits each, 220 of 256 words
Messages         N      ``fakeram7_64x256``   word k = circulant k of the current layer (k = 2 to 35), lane j
                                              at [8j+7:8j] = {v2c, posterior sign}, 34 of 64 words
===============  =====  ====================  ============================================================

The Liberty views of the macros are typical only (0.7 V, 25 C,
clock-to-output 218 ps, setup and hold 50 ps). They take a 10% derate either
way in every mode, in place of the 5% of the cells, and every timing and
power figure that rests on them is an estimate. The project uses its own
behavioural models of the three macros, with plain writes and contents
unknown at start.

No memory needs clearing. A first read writes whole posterior and level
words without reading them, the first iteration ignores the check-row store,
and each layer writes its message words in phase 1 before phase 2 reads them.

8  Bank frame and slot table
============================

8.1  Layer timing
-----------------

Every decoder runs its layers on a common 88-cycle frame, kept by one counter
in the crossbar. Decoder d starts its layers at frame cycle 22d. A request
presented by any master reaches the macro pins exactly 5 cycles later, and
read data returns to the master, rotated, 9 cycles after the request.
The accesses of one layer, in cycles from the layer start at the point where
the decoder presents them, are given in the following table.

===========  ======================================================================
Layer cycle  Access
===========  ======================================================================
k (0..35)    read both macros of pair k mod 6 (circulant k, with its shift)
k + 9        write the level-and-sign macro of circulant k, with the new edge sign
47 + k       write the posterior macro of circulant k
44 to 65     check-row store window: write this layer's state, read the next one's
===========  ======================================================================

The frame holds 72 access cycles and 16 cycles of latency. The read data of
circulant 35 arrives at cycle 44, and the last minimum update and the phase-2
sum of circulant 0 take two more cycles. The first posterior write is
presented at cycle 47, so the gap X between reads and writes is 9 + 2 = 11
cycles. The last write, presented at cycle 82, reaches the pins at cycle 87,
so the 16 cycles are 9 for the read path, 2 for the decoder update and 5 for
the write path. Any added stage pushes the writes past the frame and stalls
the next layer.

Consecutive layers share block columns. If a column is circulant k of layer L
and circulant k' of layer L + 1, its read in layer L + 1 comes 41 + k' - k
cycles after its write in layer L, which is at least 6 cycles, so no layer
reads a stale posterior. The level write needs the untouched level and signs
of its word, which travel with the circulant's read data, so the write of
circulant k takes place in the cycle its read data arrives (Δ = 9).

8.2  Frame enumeration
----------------------

The frame was enumerated cycle by cycle for two, three and four decoders by
``model/code_gen.py --check``. No macro is asked twice in one cycle, and at
least two whole pairs (both macros free) are free in every cycle. The
distribution of free pairs per frame is given in the following table.

========  ========  ==========  ============  ===========  ===========  ==================
Decoders  2 free    3 free      4 free        5 free       Pair-cycles  Macro-cycles used
========  ========  ==========  ============  ===========  ===========  ==================
2         5         37          39            7            312          288 of 1,056
3         17        54          17            0            264          432 of 1,056
4         48        40          0             0            216          576 of 1,056
========  ========  ==========  ============  ===========  ===========  ==================

The depths are exact. Other values of Δ and X that keep the layer in the
frame leave one free pair or none in some cycle. A change of either must be
enumerated again and must keep two whole pairs free in every cycle.

8.3  Slot table
---------------

Every macro holds all five slots, so owning a slot does not keep two masters
off one macro. The free pairs are dealt between the soft-read path and the
output unit by a fixed rule. At frame cycle f, the pairs with both macros
free of every decoder access are listed in ascending order as free[0] to
free[n-1], with n >= 2. The soft-read path may use free[f mod n] and the
output unit free[(f + 1) mod n]. Decoders are counted as busy in every frame
whether they are decoding or idle. The table is generated into
``ldpc_code_pkg`` as ``slot_table_pair`` and the crossbar checks every request
of the two masters against it by assertion.

Each of the two masters gets one pair in every cycle, 88 pair-cycles a frame.
With the two decoders built they use 176 of the 312 free pair-cycles (56%),
and with four they would use 176 of 216 (81%). The cycles
that each master gets on each pair in one frame are given in the following
table.

========  =========================  =========================
Decoders  Soft-read path, pairs 0-5  Output unit, pairs 0-5
========  =========================  =========================
2         16 10 16 15 16 15          16 15 10 14 15 18
3         14 15 18 14 15 12          12 16 14 18 14 14
4         13 12 18 14 17 14          15 16 14 17 12 14
========  =========================  =========================

Both masters buffer enough of a packet to take block columns in the order
their pairs come free. The soft-read path keeps a two-word queue per pair and
four merge entries, and the output unit a three-word queue per pair.

8.4  Slot hand-over
-------------------

A decoder takes a codeword only when idle and at its own frame cycle 0. The
frame that starts there is a pick-up frame with no bank access, in whose
check-row window the decoder reads the codeword's saved layer-0 state. Layer
0 starts at the next frame cycle 0. The decoder reports done when it has
presented the last posterior write of its last layer (layer cycle 87). Every
master has the same 5-cycle latency to the pins, so a request that the
soft-read path or the output unit presents after that reaches the macros
after the decoder's last write.

8.5  Decoder pipeline
---------------------

Inside a decoder every circulant passes the steps given in the following
table. A cycle is the layer cycle in which the step's result is presented,
or in which its register holds it. The decoder's accesses of section 8.1 keep
their cycles.

=============  ==================================================================
Layer cycle    Step
=============  ==================================================================
k - 4          code-table index of circulant k for its read (43 + k for its write)
8 + k          old c2v magnitude of circulant k
9 + k          read data, level write-back, both v2c candidates formed
10 + k         v2c selected, minimum finder updated, message word formed
10 + k         message memory write of word k (k = 2 to 35), at cycles 12 to 45
44 + k         message memory read of word k (k = 2 to 35), at cycles 46 to 79
46 + k         stored message in ``message_q``, phase-2 sum of circulant k
47 + k         posterior write of circulant k
45             layer marked verified when the hard-decision parity is even
48 to 83       mask bits cleared for every circulant whose posterior sign changed
84             stop decision
=============  ==================================================================

The message memory has one port, so a word must be written and read in
different cycles. The 36 writes cannot start before cycle 10 and the 36 reads
must end by cycle 79, and those 70 cycles hold only 70 of the 72 accesses.
Circulants 0 and 1 therefore bypass the memory. The message word of circulant
0 is formed at cycle 10 and waits in ``message_q`` until its phase-2 sum at
cycle 46. That of circulant 1 waits in ``spare_q`` from cycle 12 until
``message_q`` takes it for cycle 47. The memory carries the writes of
circulants 2 to 35 in cycles 12 to 45 and their reads in cycles 46 to 79, so
no cycle holds both.

Word k is written at cycle 10 + k and read at cycle 44 + k, 34 cycles later,
so every read returns the word written in the same layer. The next layer
writes word k at cycle 98 + k, after the read at 44 + k. Every lane starts
the stored v2c sums of phase 2 from a register, and the macro's slow
clock-to-output is taken up by the cycle that loads ``message_q``.

The code table is read in two stages, five banks of 256 entries and a bank
select, so its index runs four cycles ahead of the request. The bank pair is
counted as k mod 6, which rule 1 of section 2 makes equal to the column's
residue. The mark and clear
requests of the stop rule are registered before the mask, which puts the last
clear at cycle 83 and the stop decision at cycle 84. The done report stays at
cycle 87.

9  Throughput
=============

9.1  Decoders
-------------

An iteration takes 32 frames, 2,816 cycles, against the limit of 2,900
(margin 84 cycles, 2.9%). A codeword that needs eight iterations holds a
decoder for the pick-up frame and 256 layer frames, at most 257 x 88 =
22,616 cycles. It holds it for fewer when it converges before layer 31 of
its eighth iteration. The locked goal holds the product of the interval and
the decoder count to 23,200 decoder-cycles a codeword.

The decoders are offset by 22 cycles, so with the two decoders built and
busy one codeword retires every 22,616 / 2 = 11,308 cycles. Four decoders do
not reach a quarter of the hold (5,654 cycles). They take their first
codewords within about 1,100 cycles of one another and finish together.
With five slots there is one spare slot, whose codeword the first decoder to
finish takes. Each of the others finds no ready codeword and waits, about 370
cycles with prompt reads, for the slot that the decoder before it released
to be read out, given the next descriptor, read and merged. Every waiting decoder waits the same refill time, so their
spacing is kept and never spreads to a quarter of the hold.

The intervals were measured on the RTL with codewords that hold their decoder
for the full 22,616 cycles. CONTROL is committed with offset 2, pass budget 8,
read budget 1 and an LLR table under which random read data fails after
exactly eight iterations. A stream of 12 to 20 descriptors comes back to
back, each with its own command tag and the last-codeword bit set. The flash
side answers in request order, starts each packet 8 to 40 cycles after its
request is accepted and sends its 72 beats without gaps, and ``dec_tready``
and ``cpl_ready`` are always high. The interval is the time between the
completions that follow the first NUM_DECODERS, divided by their number. The
results, with the margin in decoder-cycles against 23,200, are given in the
following table.

========  ================  ========  ==============  ==============
Decoders  Interval          Limit     Decoder-cycles  Margin
========  ================  ========  ==============  ==============
2         11,308.0 cycles   11,600    22,616          584 (2.5%)
3         not measured      7,733     not measured    not measured
4         5,736.5 cycles    5,800     22,946          254 (1.1%)
========  ================  ========  ==============  ==============

Three decoders leave two spare slots and were not measured. The sustained
workload of section 9.4 measures the longest iteration and the interval.

9.2  Soft reads and output
--------------------------

The slot table bounds the soft-read path and the output unit by their
slowest pair. A first read writes the 48 words of a slot in each pair,
and a later read reads and writes each of them, 96 accesses a pair. The
output unit reads the 256 information columns, 43 words in pairs 0 to 3 and
42 in pairs 4 and 5. The bounds that the shares of section 8.3 give for one
codeword are given in the following table. They exclude about 10 to 20
cycles of pipeline.

========  ===========  ===========  ===========  ===========  ===========
Decoders  First read   Later read   Slowest      Output       Slowest
          bound        bound        pair (read)  bound        pair (out)
========  ===========  ===========  ===========  ===========  ===========
2         422 cycles   845 cycles   1            378 cycles   2
3         352 cycles   704 cycles   5            315 cycles   0
4         352 cycles   704 cycles   1            308 cycles   4
========  ===========  ===========  ===========  ===========  ===========

A later read does not reach its bound. Each of its columns holds one of the
four merge entries of section 8.3 from its read until its write. The read
data returns 11 cycles after the read is decided, and the merged word is
ready 3 cycles later. The write then waits for its pair's next cycle in the
slot table. Four entries therefore carry about one column every 5 cycles,
against about 3 that the slot table offers, and a later read takes about
1,440 cycles. A first read writes its columns without reading them and needs
no entry.

The merge times measured on the RTL are given in the following table. Each
is the time over which the pool takes the 72 beats of a packet. Every
codeword takes three reads of one pass each (offset 1, pass budget 1, read
budget 3, random read data). Eight descriptors are queued, every beat is
offered at once, each packet starts 10 cycles after its request, and
``dec_tready`` and ``cpl_ready`` are always high.

========  ============  ==========================================
Decoders  First read    Later read (reads 2 and 3)
========  ============  ==========================================
2         464 cycles    1,444 cycles on average
3         not measured  not measured
4         366 cycles    1,435 cycles on average, 1,550 at most
========  ============  ==========================================

A later read of a lone codeword, with every decoder idle, takes 1,390
cycles.

With the two decoders built a codeword retires at most every 11,308 cycles,
while its first read takes the soft-read path for 464 cycles, each later
read about 1,440, and its output takes the output unit for 378 cycles plus
pipeline. With four decoders a codeword retires every 5,736.5 cycles.
There the pool is limited not by the throughput of either unit but by the
time in which the spare slot is read out, handed over and read again, which
a waiting decoder spends (section 9.1).

9.3  Soft-read return time
--------------------------

A released slot is ready again once it has been read out (about 330 cycles
with four decoders), freed, given to the next descriptor (about 5 cycles),
requested, returned by the flash side, merged (366 cycles for a first read
with four decoders, 464 with two) and offered to a decoder (about 3 cycles).
A slot that needs another read skips the output and takes about 1,440 cycles
to merge (section 9.2). With four decoders there is one spare slot, and the
decoders already wait for its refill when reads return promptly (section
9.1), so a longer return time lengthens the interval. The two decoders built
leave three spare slots, which cover a long return time.

The intervals measured on the RTL with a fixed return time, counted from the
acceptance of each request to the start of its packet, are given in the
following table. The input is otherwise that of section 9.1.

========  ====================  =========  ====================  ==============
Decoders  Return time (cycles)  Codewords  Interval (cycles)     Limit (cycles)
========  ====================  =========  ====================  ==============
2         100 to 20,000         12 to 16   11,308.0              11,600
2         25,000                16         11,509.1              11,600
2         28,000 and 28,050     16         11,722.9 to 11,729.1  11,600, missed
4         100                   20         5,742.0               5,800
4         250                   20         5,769.5               5,800
4         500                   20         5,819.0               5,800, missed
4         4,165                 24         6,333.8               5,800, missed
========  ====================  =========  ====================  ==============

The 23,200 goal therefore assumes that the flash side returns every read
within about 250 cycles of the request's acceptance (0.18 us at 1.41 GHz)
with four decoders, and within 25,000 cycles (17.7 us) with the two decoders
built. The two decoders miss the goal at 28,000 cycles, and three decoders
were not measured. These budgets hold for codewords of one read. A slot that
needs another read is ready about 740 cycles later than one that is read out
and takes a first read (about 1,440 cycles against about 700 with four
decoders), and the budgets do not cover that time.

9.4  Sustained workload
-----------------------

The workload run (test=workload) queues sixteen codewords in four commands
of four, with offset 2, pass budget 8, read budget 7 and table A. Descriptors
and read beats come without gaps, and the flash side starts each read packet
8 to 40 core cycles after its request, so the soft reads keep ahead of the
decoders. The case generator selects codewords that decode in one read and
exactly eight iterations, and the testbench refuses a workload case that
holds any other.

All sixteen codewords converge in their eighth iteration and none converges
earlier. None reaches layer 31 of the eighth iteration either, because the
stop rule ends each one in the layer in which its mask becomes full. A
codeword that ends in layer L of its eighth iteration holds its decoder for
88 x (226 + L) cycles. The last layer of each codeword, from the reference
model (``model/ldpc_model.py --case tests/cases/workload --index N``), and its
hold are given in the following table.

========  ==========  =======  =============
Codeword  Last layer  Frames   Hold (cycles)
========  ==========  =======  =============
0         1           227      19,976
1         12          238      20,944
2         8           234      20,592
3         10          236      20,768
4         17          243      21,384
5         24          250      22,000
6         18          244      21,472
7         26          252      22,176
8         26          252      22,176
9         29          255      22,440
10        17          243      21,384
11        1           227      19,976
12        14          240      21,120
13        22          248      21,824
14        7           233      20,504
15        7           233      20,504
========  ==========  =======  =============

The holds average 240.9 frames (about 21,200 cycles) against the 257 frames of
section 9.1, which is why the measured interval lies below 11,308 cycles. In
the simulation every completion reports eight iterations and one read. The
two decoders take the codewords in turn, and each retirement follows the one
two codewords earlier by exactly the hold of the table (codewords 0 and 2
retire at cycles 29,431 and 50,023, 20,592 cycles apart), so a decoder takes
its next codeword in the frame that follows its done report.

The share of cycles in which the least busy decoder holds a codeword is
taken from the busy-decoder bits of STATUS (interface specification, section
8.1), which the testbench reads without pause over the register ring from the
pool's enable until past the last retirement. Each sample is dated halfway
between its request and its answer and stands until the next sample, which
is about 140 core cycles later. For each decoder the busy cycles between the
first and the last retirement (the first and the last completion accepted)
are summed. The smallest sum over the decoders, as a share of that window, is
printed as ``FIGURE decoder_busy_pct`` in percent with one decimal, rounded
down. Each change of a busy bit is placed to within one sample spacing, about
0.1% of the window. The run fails when no codeword retires, when the window
is empty, when the samples do not cover it, or when two samples inside it are
more than 500 core cycles apart. The plusarg ``+status_poll=N`` spaces the
STATUS reads by N ring cycles, and N = 100 fails the run in this way. The
share is reported and not held to a limit, while the run also requires that
STATUS shows every decoder busy at least once.

The figures of the workload run are given in the following table.

================================  ============================================
Figure                            Run B5
================================  ============================================
Longest iteration                 2,816 cycles (limit 2,900)
Codeword interval                 10,670 cycles
Decoders                          2
Decoder-cycles a codeword         21,340 (limit 23,200)
Least busy decoder                98.8% (148,404 of 150,196 cycles)
Other decoder                     99.8% (149,953 of 150,196 cycles)
STATUS samples                    1,218, at most 141 cycles apart in the window
================================  ============================================

Neither decoder was seen idle between two codewords. The idle cycles of the
least busy decoder lie at the end of the window, after its last codeword and
before the other decoder's last retirement.

10  Pool scheduling
===================

Each slot is in one of the states FREE, REQUEST, WAIT_READ, READING, READY,
DECODING, OUTPUT_WAIT and OUTPUT. A descriptor takes the lowest free slot and
becomes the youngest codeword in the pool. Requests leave oldest first. The
oldest REQUEST slot is loaded into the request output register while that
register is empty, and the slot moves to WAIT_READ in the first cycle of the
offer, so ``req_ready`` only clears the register's valid flag. A
packet that matches a waiting slot's number and read count moves it to
READING, and the end of its merge to READY. The oldest READY slot is offered
to the decoders, and the first idle decoder to reach its frame cycle 0 takes
it. At the end of a pass the slot goes to OUTPUT_WAIT when it converged or
its read budget is spent, and back to REQUEST with the read count raised
otherwise.

The output unit takes the oldest OUTPUT_WAIT slot that has no older slot of
the same command tag still in the pool, so codewords of one command leave in
descriptor order and commands may finish in any order. The unit streams one
codeword and its completion at a time, and the slot becomes FREE when the
completion is accepted.

11  Configuration commit
========================

The offset, the LLR table and the two budgets are staged in the register
file and applied together by a commit. A write of CONTROL with the commit bit
set makes the commit pending. While it is pending no descriptor is accepted,
and the staged values are copied to the active set in the first cycle in
which the pool is empty. The check-row store holds raw minima and a codeword
takes many passes, so a change of offset or table during a codeword would
leave lasting posterior errors. With the commit, every codeword is decoded
from start to end under one configuration.

12  Clocks, resets and modes
============================

12.1  Clocks and modes
----------------------

The clocks are given in the following table. The constraints are in ps and
fF, arranged by clock and interface.

============  ============  ===================================  =========
Clock         Port          Functional mode                      Shift
============  ============  ===================================  =========
``core_clk``  ``core_clk``  709.2 ps, uncertainty 21 ps / 8 ps   10 ns
``ring_clk``  ``ring_clk``  10 ns, asynchronous to ``core_clk``  10 ns
============  ============  ===================================  =========

The rates and phases that the pool supports are given in the interface
specification, section 2.

The modes are ``func`` and ``shift``. Timing is signed off at SS, 0.63 V,
100 C with 5% OCV, and hold also at FF. Shift leaves ``scan_en`` free, so
that every change of ``scan_en`` between shift and capture is timed to each
scan enable and clock-gate test enable against the 10 ns tester cycle. Full
scan uses 16 chains, 15 on ``core_clk`` and one on ``ring_clk``. They are
stitched by location after global placement and stitched again by clock
latency once the tree is built (section 12.5). No chain crosses between the clocks and none ends on a
synchronizer's first stage. ASAP7 scan flops have no asynchronous reset, so
all logic resets synchronously from a reset synchronizer in each domain.
Every clock-gate enable is ORed with its domain's reset, so that gated
registers see the reset, and every gate's test enable is ``scan_en``. The
gates of the soft-read path take a registered copy of the core reset instead,
one cycle later, because the reset tree does not reach their early clock pins
in time. No register behind those gates has a reset, and each is qualified by
a valid flag that resets from the core reset itself, so the gates run in every
reset edge but the first and in the first cycle after it.

The ring and the core exchange one four-phase handshake. The request, the
acknowledge and the core reset flag cross through two-flop synchronizers,
and the address, data and status words are held while their strobe is high.
Every path between the clocks is bounded to one core period, so the held
words settle before the synchronized strobe samples them.

12.2  Clock tree
----------------

The ``core_clk`` pin lies on the west edge at y = 205 um. The clock reaches
31,848 registers, 27 clock gates and 17 macros over a die of 390 x 281 um.
The macros stand in facing pairs, and the 12 gaps between facing macros
(pair channels, the corridors beside the south pairs, the message and
check-row channels) hold about 7,000 registers. The farthest tap, at the
foot of pair 4's channel, lies 536 um of Manhattan wire from the root buffer
beside the pin.

Release 1.2's tree was left to the tree builder. Its latency grew with the
distance from the pin, and the channel registers trailed, because the
builder placed their leaf repeaters at the channel mouths. The following
table gives its latency at SS (run R9, extracted).

=============================  ==========  ==========  ==========
Area                           Registers   Mean (ps)   Max (ps)
=============================  ==========  ==========  ==========
North band                     10,433      342         367
West (soft-read path)          1,360       336         356
Centre                         13,999      353         407
Pair 0, 1, 2 and 5 channels    3,920       350 to 366  408
Pair 3 and pair 4 channels     1,960       390 to 394  433
Check-row area                 176         340         343
Whole core                     31,848      351.6       433.1
=============================  ==========  ==========  ==========

Release 1.3 brought every register to the latest branch. Its trunk nodes
stood on each tap's shortest way from the pin, six branches left the root
buffer, and 1,201 pads balanced the rest (run R12). The mean came to
396.2 ps, and two registers on different branches shared only the root, so
5% OCV cost port and crossbar paths about 40 ps of setup (design review,
CS5).

Layers and delay along the trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7 and the grid takes M8 and M9 (requirements), so
the trunk runs on M6 across and M7 up and down. It is a chain of SLVT
BUFx24 repeaters (2.3 fF of input). An M6 trunk wire weaves between the via
stacks that join the M9 straps to the rails, which gives it about
15 ohm/um against 11.9 ohm/um for straight M6 (R12: 1,406 ohm over 91 um,
extracted by the router). The router cannot keep twice the width on M6
and M7, whose table of widths steps from 32 to 160 nm, so the trunk's rule
asks for twice the spacing only, which the router keeps. A first-order
model (a cell of about 24 ps plus 0.012 ps per micrometre it drives, and
r c l^2 / 2 for a stage of l um, with c near 0.15 fF/um) puts the least
delay per micrometre near l = 150 um. The model leaves out the wire's
resistance against the next input and fits neither measured stage within
a few picoseconds, so it sets the pitch only. The following table gives
measured straight stages, each the cell and the wire after it on the
router's extraction, which has one set of wire values for every corner.

==================  ==========  ================  ================
Stage               Length      SS (ps, ps/um)    FF (ps, ps/um)
==================  ==========  ================  ================
R12, 90 um pitch    91 um       41.1, 0.45        not measured
X9, 150 um pitch    150 um      47.1, 0.31        36.6, 0.24
==================  ==========  ================  ================

Trials X5 to X8 took the trunk to M8 against the layer rule, to see what it
would buy. The detailed router then took thousands of signal nets up to M8
as well, and the clock stage had read M8 without resistance, so those
trials count for nothing here (``runs/clock_second.rst``).

Where the paths part
~~~~~~~~~~~~~~~~~~~~

A branch that the tree shares is timed once, so its OCV cancels on every
path between registers below it. The spine runs from the root buffer along
the pin's row to the farthest point for which the spine and the way on to
any tap are no longer than the way from the root to the farthest tap. That
point is (194, 205) um: the foot of pair 4's channel lies 346 um further,
and so does the foot of pair 0's channel on the west side, so the latest
branch keeps its shortest length. Every
other branch is longer than its direct way. A region near the pin, 63 um
from the root directly, is reached over 431 um by way of the spine, and
pads make up what it still lacks. One repeater stands on the spine, and its
end node drives the first level of the tree. Every register, gate copy and
macro shares the root buffer, the spine and its end node, 121.5 ps at SS
in X9, or a third of the latency. On X9 sign-off's setup slack at SS rose
to +18.9 ps against +5.7 ps for the same tree without the spine (X10), and
hold at FF to +3.1 ps against -0.3 ps.

From the spine's end the taps are split by position into up to six groups,
and each group gets a node at the point of its box nearest to the parent.
The split repeats down to single taps, so every tap is reached over its
shortest way from the spine's end, with BUFx24 repeaters up to 150 um apart
and none within a quarter pitch of a wire's end. Nodes are BUFx24 cells,
as strong as the repeaters. Where a group's point falls on its parent's,
the node stands beside the parent and adds a cell without wire: the east
half's first node does so in X9, and hanging such a group on the parent
itself instead loaded the spine's end node with eleven branches and made
the latest point 25 ps later at the clock stage (trial X13).

Regions, taps and leaves
~~~~~~~~~~~~~~~~~~~~~~~~

1. Regions. Each register joins a region, either a 12 um segment of a
   channel or a 24 um cell of a grid over the rest of the core. A region
   with fewer than 60 registers joins its nearest neighbour, which gives
   120 regions.
2. Taps. The ungated registers of a region are cut along their band order
   into runs of at most 200, each with an SLVT BUFx16f tap at its centroid.
   In X5 a tap with 48 leaf buffers took 52 ps with a slew of 87 ps and set
   the latest point. This gives 166 taps.
3. Leaves. Each tap drives one leaf level. The registers are taken in 4 um
   bands, back and forth, and each run of 10 gets an SLVT BUFx4 at its
   centroid. A BUFx4 draws 2.0 uW less than the BUFx6f of release 1.3, or
   about 7 mW over the 3,400 leaves, for about 10 ps more delay on every
   register alike.
4. Gates. A gate is copied into every region that holds any of its
   registers, with the same enable and test enable, and a region's share
   of more than 120 registers is split between copies. A copy is an SLVT
   ICGx4 at its registers' centroid, clocked from the net that feeds the
   region's first tap, and drives leaves as a tap does. The 27 gates
   become 362 cells.
5. Room. Every trunk, tap, leaf and gate cell is fixed on the nearest free
   sites before the logic is legalized around it, in a 1.7 um strip that
   placement keeps free down the middle of each channel.
6. Balance. The registers behind each tap or gate form a balance point. An
   early point gets pads (SLVT BUFx4, 22 to 25 ps each) in front of the
   highest trunk cell whose points are all early by a pad or more, in three
   rounds on placement estimates at the clock stage. The ECO stage balances
   again on the extracted routed database with 24 ps pads, then sizes each
   point's own cell down one step at a time while it is early by more than
   3 ps, taking back a step that makes it late.
7. Macros. Each macro clock pin gets an LVT BUFx12f beside it, fed from the
   net that feeds the nearest tap, balanced to come 40 ps ahead of the
   registers.

The tree builder only builds the small ``ring_clk`` tree.

Expected latency
~~~~~~~~~~~~~~~~

Every point is brought to the latest one, so the latest branch sets the
latency of all. The following table follows the latest register of X9
(extracted by the router, after the routed pads), cell by cell at SS and
FF. Its way runs through the east half's first node and carries five pads,
since the geometric far branch to pair 4's channel is no longer the latest
once the routed balance has run.

=====================================  ===========  ===========
Stage                                  SS (ps)      FF (ps)
=====================================  ===========  ===========
Port, root buffer and 150 um           57.6         42.1
Spine repeater, 40 um, end node        68.5         47.6
East node beside the spine's end       47.7         35.7
Two pads, node 5_3 and 30 um           86.5         56.5
Three pads to the tap                  71.3         45.3
Tap (BUFx10 after trims) and leaf      68.1         41.6
Register                               399.7        268.8
=====================================  ===========  ===========

The FF column keeps the router's wire values, which are those of every
corner, so its wire parts are those of SS. Sign-off times FF on its own FF
extraction.

The geometric far branch does not set the latency. In R14 the tap of pair
4's channel (``channel_10_5``) sees its input at 333.1 ps at SS, of which
about 93 ps are three pads, so it would come at about 240 ps without them.
The latest registers after routing sit behind pads that the clock stage
set on placement estimates: in pair 1's channel (``channel_5_6``) four pads
take about 118 ps, and its registers come at 392.1 ps. Routing made such
branches later than the estimates, and the routed balance can only add
pads, so every point is brought to the most over-padded one. Release 1.2's
mean of 351.6 ps is therefore not reached by this balance; a balance that
takes pads back after routing was not tried. The spread is measured on
registers alone, at SS and FF; the macros' lead is given apart. X9 came to
a mean of 387.9 ps, a spread of 34.1 ps at SS and FF, and a lead of
33.0 ps at SS and 19.9 ps at FF. The pads near the spine's end and on the
west side are shared above the taps, so X9 placed 963 pads at the clock
stage and 202 after routing, 1,165 in all against R12's 1,201. The trials
and the design review of this plan are recorded in ``runs/`` and in the
project's review table.

12.3  Reset windows
-------------------

Each reset pin passes through a two-flop synchronizer and one distribution
register. Edge 1 is the first rising edge of the domain's clock that samples
the pin at its new level. The synchronized reset rises after edge 3 of the
fall and falls after edge 3 of the rise. Every boundary valid and ready is
ANDed with the inverse of its domain's synchronized reset, so handshakes can
still complete at edges 1 to 3 of the fall, never from edge 4 of the fall to
edge 3 of the rise, and again from edge 4 of the rise. What is accepted at
edges 1 to 3 of the fall is cleared by the reset. The windows seen at the
ports are tabled in the interface specification.

12.4  Minimum reset lengths
---------------------------

A core reset must clear the core's own pipelines and the handshake with the
ring node. Inside the core, every control register resets in the first
reset edge (edge 4). The crossbar's request pipeline has no reset and is
flushed by the idle masters in 9 edges, after which no macro enable and no
read-valid is left. The check-row store's 3-cycle return resets directly.
The core therefore needs 14 edges.

The ring node learns of a core reset through a synchronizer, up to 3 ring
edges after the synchronized core reset rises. It then abandons an access
in flight, with status 3, at the next ring edge, and the core sees its
request fall up to 3 core edges later. The register file must still be in
reset at that point, or it would perform an access that the ring has already
answered with status 3. The synchronized core reset must therefore last 4
ring periods and 3 core periods, and the pin one core period more.

``core_rst_n`` must be held low for at least 64 ``core_clk`` cycles and at
least 4 ``ring_clk`` cycles plus 4 ``core_clk`` cycles. The 64 cycles cover
the core's 14 edges with margin, and at the nominal clocks they also cover
the crossing (45.4 ns against 42.8 ns).

A ring reset clears the ring node in its first reset edge (edge 4), which
drops the node's request. The core sees the request fall and drops its
acknowledge within about 4 ns, and the node's synchronizer sees the
acknowledge low up to 3 ring edges later (edge 7). A node that leaves reset
with the acknowledge still high answers status 2 until it falls, so the
reset also covers that return. ``ring_rst_n`` must be held low for at least
8 ``ring_clk`` cycles: 3 to assert, 1 to clear the node, 3 for the
acknowledge and one spare.

The same figures hold when both resets are asserted together, in any order.

12.5  Scan chains
-----------------

A shift link joins the inverted output of one scan flop to the scan input of
the next, with no logic between them. At FF its hold slack is the launch
flop's clock-to-output delay and the wire, less the scan input's hold time,
the 8 ps hold uncertainty and the skew by which the capture flop is clocked
later than the launch flop. For the scan flops of this block the first three
terms leave the margin given in the following table, before any skew.

=================  ========  ============  ============  ============
Launch flop        Links     Margin, 5%    Margin, 50%   Margin, 95%
=================  ========  ============  ============  ============
SDFHx1, RVT        24,966    22.2 ps       29.1 ps       45.3 ps
SDFHx2, RVT        2,537     38.7 ps       45.1 ps       50.3 ps
SDFHx1, LVT        3,199     14.3 ps       23.9 ps       39.4 ps
SDFHx1, SLVT       334       9.1 ps        19.5 ps       31.6 ps
SDFHx4, SLVT       127       4.8 ps        10.8 ps       17.0 ps
=================  ========  ============  ============  ============

Links between flops on one leaf of the tree differ in clock arrival by a few
picoseconds only, so a chain that stays on a leaf needs no hold delay at FF.
The chains are therefore stitched again once the tree is built. They visit
the leaves in bands of 20 um, and within each group of three neighbouring
leaves and within each leaf they run from the latest clock arrival to the
earliest. Only the steps between groups can then enter a later clock. The
chains keep their scan ports and their lengths, and chain 15 stays on
``ring_clk``.

In run SC2, on R3's placement, this order puts 89% of the links on one leaf,
and 1,148 links enter a later clock (431 by more than 5 ps). At FF 115 links
then miss hold before repair and need hold delay for sign-off, and 920 have
less than the 15 ps margin to which the layout repairs hold. About 920 shift
links are therefore expected to get a hold buffer at the tree stage. SC2
buffered 1,686, against 5,647 with the order by location. The setup repair
that runs ahead of the hold repair there resizes about 34,000 cells, 18,900
of them to another flavour, which changes the margins of the table. Global
routing moves the clock arrivals again, and the routing stage repairs to the
same margin, so the finished layout has more.

13  Floorplan
=============

13.1  Sizes
-----------

The outline is a rectangle of 1.4:1 at 56% starting utilization, counting
cells and macros over the core, and is fixed at RTL freeze from the
synthesis of the frozen RTL. The macro areas from their LEF views are given
in the following table.

=====================  =================  =========================  =========================
Macro                  Size (um)          Planned, four decoders     Built, two decoders
=====================  =================  =========================  =========================
``fakeram7_256x256``   33.25 x 84.00      12, 33,516 um2             12, 33,516 um2
``fakeram_256x128``    16.72 x 84.00      3, 4,213 um2               3, 4,213 um2
``fakeram7_64x256``    33.25 x 46.80      4, 6,224 um2               2, 3,112 um2
Total                                     19, 43,954 um2             17, 40,842 um2
=====================  =================  =========================  =========================

The planned cell area is about 15,000 um2, so the core needs (43,954 +
15,000) / 0.56 = 105,270 um2, which at 1.4:1 is near 384 x 274 um. The
registers of the RTL alone (section 14) take about 14,000 um2 as scan flops
(0.3645 um2 each), so the cell area will be larger than planned. The
synthesis of the frozen RTL gives the cell area, and the outline follows
from it.
The planned and final figures are given in the following table.

=====================  ======================  ==========================================
Item                   Planned                 Fixed at RTL freeze (run L4)
=====================  ======================  ==========================================
Cell area              15,000 um2              18,808 um2 at scan-flop area
Macro area             43,954 um2 (19)         40,842 um2 (17, two decoders)
Core                   384 x 274 um            385.344 x 276.480 um (106,540 um2, 1.394:1)
Die                    core, 2.16 um margin    389.664 x 280.800 um (109,418 um2, 1.388:1)
Utilization            56%                     56%
=====================  ======================  ==========================================

13.2  RTL freeze
----------------

The RTL is frozen at commit 4908fde with NUM_DECODERS = 2. At that commit
synthesis gives 106,274 cells and 32,015 registers, and the placed and routed
layout of run L4 holds 154,499 cells besides 12,588 taps and 17 macros. The
outline in the table above is fixed from then on. A later change to the RTL
needs a reason from a report, a review finding or a failing test, and is
recorded with it in ``runs/``.

13.3  Arrangement
-----------------

The arrangement follows the data flow. Every macro has its pins on one
vertical edge (M4), so the two macros of a pair face each other across a
22 um channel that holds only the pair's pin and read registers. Each pair
exchanges one write word and one read word with the crossbar core, about
1,000 wires, and over a macro only M5 to M7 are free for signals, so no
master selection sits in a pair channel.

- Pairs 0 and 1 are stacked in the west column and pairs 4 and 5 in the east
  column, pairs 0 and 4 at the south edge. Pairs 2 and 3 lie along the south
  edge between the columns, so the banks ring the centre. A pair is 88.5 um
  wide and a column 179 um high.
- The crossbar core takes the centre, with the decoders around it.
- The message macros sit above the centre in facing pairs, one pair for
  decoders 0 and 1 as built, and a second for decoders 2 and 3 at four
  decoders. The check-row macros stand above the east column, where their
  height fits.
- The north band holds the soft-read path under ``rd_*``, the scheduler under
  ``desc_*``, the output unit under ``dec_*`` and the request and completion
  logic under ``req_*`` and ``cpl_*``.
- The ring node and the reset synchronizers sit at the west edge.

Halos keep the macro pin edges and corners clear, and soft blockages keep the
placer out of the channel mouths. Signals route on M1 to M7. The power grid
uses M1 and M2 rails and M8 and M9 straps at a pitch that crosses every pair
channel, with via stacks to the macros' M4 supply pins placed clear of the
pin edges. Static IR drop is held to 3% per rail with 4 mW for each
256x256 macro and 2 mW for each other macro (58 mW for the 17 macros built). LVT and RVT cells
are free and SLVT cells are held to 35% of cells.

13.4  Power grid
----------------

The core grid has M1 and M2 rails on every row boundary and M9 straps of
each supply at a pitch of 4.32 um, the two supplies 2.16 um apart. A via
stack joins each rail to every M9 strap of its supply that crosses it. Over
every macro, two M5 straps a supply join the M4 supply pins, and M8 straps
tie them to M9, so the macro current does not pass through the rails.

The static drop in the rows is set by the rails. An 18 nm rail has 70 ohm/um
on M1 and 46 ohm/um on M2, or 28 ohm/um for the pair. Between two stacks a
rail carries only the cells of 4.32 um of row. Rows stop at the 3.024 um
macro halos, however, and a rail end there can lie up to 3.94 um from the
first stack of its supply. The leaf clock buffers gather at the channel
corners beside the macro clock buffers. At one such end eleven BUFx4 leaf
buffers and a BUFx12f draw 248 uA at TT along a 3.5 um stub, about 2 um from
the stack on average, so the stub alone drops 28 x 0.248 x 2 = 14 mV and the
stack adds the rest of the 20.2 mV (2.88% of 0.70 V) that run R3 reads.

Lengthening the rows into the halos while the grid is built, to 0.6 um from
the macro, gives 8,686 of the 9,558 row ends a stack of their own, the two
worst of R3 among them. The target is 2.5% a rail at TT, a sixth under the
specification's 3%, because the SRAM powers are estimates. The figures of the
following table are sign-off's.

=========================================  ============  ============
Layout                                     VDD (TT)      VSS (TT)
=========================================  ============  ============
R3, rails stop at the halos                2.88%         2.34%
P2, rails into the halos                   1.94%         1.53%
=========================================  ============  ============

The grid of P2 is not taken into release 1.1. Where a lengthened rail ends
part way across a strap beside a macro, the grid generator removed 500 via
stacks and added 12 narrow M9 straps a supply, which become block pins, and
the first routing pass found 70% more overflow. DRC was not run on it, and
the second form of the change (P3) stopped in the ECO stage with five router
violations. Two layouts of the same grid built with this release's tree
stage (runs L9 and L10) stalled there with 247 and 96 violations and were
stopped. Release 1.1 keeps the grid of R3 and takes
the current off the worst rail ends instead. Each macro clock buffer, which
stood at its macro's clock pin and so at a rail end (27 uW at TT, the
largest single load there), is moved 5 um into its channel, past the first
via stack. On R5's layout that took the drop from 3.05% to 2.48% on VDD and
from 2.22% to 2.19% on VSS (run E1).

14  Flop budget
===============

The registers of the frozen RTL were counted by unit in a second synthesis
that keeps every unit as a module (``make units``), with NUM_DECODERS = 2.
The counts are given in the following table.

=======================  ==========  ====================================================
Unit                     Flops       Main contents
=======================  ==========  ====================================================
Crossbar and bank pairs  18,222      pair pin and read registers, selection, rotation
Decoders (2)             6,626       3,313 a decoder: 32 lanes, control, lookup
Soft-read path           4,522       four merge entries, queues, input, steps
Output unit              906         sign queues, beat and completion registers
Register file            743         staged and active table, counters
Pool scheduler           555         slot state, picks, descriptor and request
Check-row store          281         request and return registers
Ring node and resets     170         ring frame, handshake, synchronizers
Total                    32,025
=======================  ==========  ====================================================

The flat synthesis keeps 32,015 of them. The total is above the 25,000 flops
assumed when the pool was first sized for four decoders. Four decoders
synthesized to 150,346 cells (run S1), beyond what sign-off fits on one
level, so NUM_DECODERS is 2 and the pool has 17 SRAM macros.

15  Verification
================

The self-checking testbench is written from this specification,
independently of the RTL, and it compares decoded data, completions and
iteration counts with the model bit for bit. Its input and expected files are
written by ``model/make_cases.py`` into ``tests/cases``, one folder per run.
The runs are listed in the following table.

=================  ============================================================
Run (test=)        Purpose
=================  ============================================================
traffic            interleaved commands, one or two reads each
backpressure       stalls on the output, completion and request ports
slots              all five slots full
rereads            slots at different read counts decoding at once, v2c clamps
uncorrectable      read budget spent, failed completions
config             a second configuration committed while the pool is empty
core_reset         core reset alone, in mid-traffic
ring_reset         ring reset alone, in mid-traffic
both_resets        both resets, together and in turn
stale              a packet from before a core reset is discarded
dr2                one wrong bit at full strength, where an earlier stop rule
                   never fired
workload           sixteen codewords of eight iterations, every decoder busy,
                   decoder busy share
=================  ============================================================

The crossbar checks in every run that no macro receives two requests in one
cycle from any of the six masters, and that the soft-read path and the output
unit keep to the slot table. The workload run prints ``FIGURE
iteration_cycles``, ``FIGURE codeword_interval_cycles`` and ``FIGURE
decoders``, which sign-off holds to 2,900 and to a product of 23,200, and
``FIGURE decoder_busy_pct`` of section 9.4. The same run gives the activity
for power.
