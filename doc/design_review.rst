.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

============================================
EUROPA-LDPC decoder pool: design review
============================================

1  Findings
===========

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it, and later changes to it were
reviewed the same way. Findings DR1 to DR9 come from the first review and SR1
to SR3 from the second, and each was shown with a failing case and fixed in
the specification. Rows CR1 to CR4 are the cases in which the counter clear
of release 1.2 meets another request and an outcome had to be chosen. Each
gives the case and what fails under the other choice, and the outcomes stand
in the interface specification, section 6. The rows are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 9 40 40 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - DR1
     - high
     - The soft-read path and the output unit both pick a free pair in the
       same cycle (frame cycle 0, pair 2), because every macro holds all five
       slots.
     - The free pair-cycles are dealt between the two masters by a fixed
       slot table. Each master buffers part of a packet and takes columns in
       the order its pairs come free.
     - The crossbar's double-request and slot-table assertions in every
       bench run. test=rereads and test=traffic overlap re-reads with output.
   * - DR2
     - high
     - The first stop rule (32 consecutive layers with v2c signs equal to the
       posterior signs) never fires on a valid codeword with offset 5 and a
       full-strength wrong bit, and it wasted up to one iteration after
       convergence.
     - Verified-layer mask per slot, cleared by exact hard-decision changes.
       v2c is stored as 7 bits beside the old posterior sign, so phase 2 sees
       every change.
     - test=dr2, built from that codeword, and the test=workload figures
       with the new rule.
   * - DR3
     - medium
     - One level-indexed LLR table gives level 1 opposite signs after one
       read and after three, and slots at different read counts share it.
     - Table T[n][l] of 35 entries. Read n adds T[n][l + b] - T[n-1][l].
     - test=rereads, with slots at different read counts decoding at once,
       checked against the model. test=config ends with a codeword of seven
       reads whose table erases the lowest bin of read 7, so that bits at
       level 6 take a step at read 7.
   * - DR4
     - medium
     - A locked 5,800-cycle interval fails at three decoders (7,509 cycles),
       although three decoders are accepted with throughput in proportion
       (7,733 cycles).
     - The goal is locked as interval times decoder count, at most 23,200.
       The workload prints both figures.
     - test=workload and the sign-off goals check.
   * - DR5
     - high
     - After a core reset alone, a packet for slot 3 requested before the
       reset lands in a new codeword in slot 3, and page A leaves as page B
       with good status.
     - The north neighbours share ``core_rst_n`` and drop outstanding
       requests. ``rd_tid`` carries slot and read number, and an unmatched
       packet is discarded up to ``rd_tlast``.
     - test=core_reset in mid-read and mid-output, test=stale and
       test=both_resets.
   * - DR6
     - high
     - With synchronous reset, ``rd_tready`` and ``desc_ready`` stay high for
       2 to 3 edges after ``core_rst_n`` falls, and transfers complete into
       logic that is being reset. The ring node learns of the reset 2 ring
       edges late.
     - Boundary valid and ready are ANDed with the synchronized reset. The
       interface specification states the windows in edges, and the ring
       node answers with status 3 from the edge the flag arrives.
     - test=core_reset, test=ring_reset and test=both_resets, with an access
       at each edge around assertion and in the first cycle after release.
       The four-state run of ``make check-reset-state`` finds every control
       output known after each reset at its minimum length (run B2).
   * - DR7
     - medium
     - The 8-bit posterior clamp is unreachable in legal operation, so its
       mutants and coverage cannot close.
     - The bounds are derived in the specification (-105 to 104 for any
       table). With SR3 the table cannot change between passes of one
       codeword, so the clamp stays as a guard and is excluded from coverage
       with that reason. The 7-bit v2c clamp is reached in normal decoding.
     - The reference model's bound check, test=config for the commit rule
       and the coverage report. test=uncorrectable drives the lower v2c
       clamp with a negative old message, using a hard table and offset 1
       (run B2).
   * - DR8
     - high
     - Write multiplexers in each pair channel need about 2,980 wires a pair,
       99% of the tracks out of the west stack, because only M5 to M7 cross a
       macro.
     - All master selection sits in the crossbar core. Each pair exchanges
       one write word and one read word, about 1,000 wires.
     - Runs L1 and L4 (runs/layout_first.rst, runs/layout_second.rst):
       global routing left 2 and 1 tracks of overflow at the channel mouths,
       cleared by detailed routing with no router violation. L3 left 54
       tracks on M3 at pair 1's channel mouth, which L4 cleared by giving M3
       its full capacity.
   * - DR9
     - medium
     - 11,000 um2 of cells is below the design's own registers (about 25,000
       flops, 9,000 um2 as scan flops), and synthesis may give 85,000 to
       95,000 cells against a sign-off capacity near 110,000.
     - The sizing takes about 15,000 um2 of cells (core near 384 x 274 um)
       and carries a flop budget by unit. NUM_DECODERS is fixed at the first
       synthesis. The RTL as written counts 38,361 flops, so the cell area
       will be larger still.
     - Runs S1 and S2 (runs/synth_sizing.rst): 150,346 cells with four
       decoders, so NUM_DECODERS was set to 2, which gives 94,071 cells and
       28,547 flops. The frozen RTL gives 106,274 cells and 32,015 flops
       (run L4), and the whole sign-off run R1 was made at that size.
   * - SR1
     - high
     - After a core reset, decoding could resume with an all-zero LLR table
       and return zeros as good data.
     - CONTROL.enable, cleared by a core reset, keeps ``desc_ready`` low
       until software has loaded and committed the configuration.
     - test=core_reset and test=both_resets.
   * - SR2
     - high
     - A resumed codeword has no time to load its saved check-row state for
       layer 0. The decoder learns of convergence too late, and the store
       windows belong to other decoders.
     - A decoder takes a codeword one frame (88 cycles) before its first
       layer and reads the layer-0 state in that pick-up frame's store
       window. Eight iterations then take 22,616 cycles, 5,654 a codeword
       with four decoders, within 5,800.
     - test=rereads and test=uncorrectable resume codewords, checked against
       the model, and the test=workload figures.
   * - SR3
     - high
     - Changing the offset or the LLR table during traffic leaves lasting
       posterior errors. The check-row state holds raw minima, the old c2v is
       rebuilt with the current offset, and a 35-entry table update arrives
       in pieces.
     - Offset, table and budgets are staged behind a commit bit and applied
       together once the pool is empty. No slot is allocated while the
       commit is pending.
     - test=config.
   * - CR1
     - medium
     - A clear that loads 0 loses the event that the counter takes in the
       same core cycle. For ITERATIONS that is every iteration of a pass
       reported then, and for ITERATION_MAX an iteration that ends then.
     - The counter takes 0 plus the event of the clearing cycle, and
       ITERATION_MAX takes the length of an iteration that ends in it.
     - test=clear of the ECO's patched bench (an extra bench of the ECO
       configuration, and ``make check-clear``) clears each counter in
       mid-traffic and reads it back. Its probe checks each counter in the
       cycle after a clear and fails the run unless some clear meets an
       event. Passed (``runs/eco_first.rst``). Only STALE's event is met in
       the clearing cycle there. The register-file clear bench (``make
       check-clear-unit``, a project check) puts each counter's event two
       and one cycles before its clearing cycle, in it, and one and two
       after, and fails on each of seven copies of the register file that
       lose one counter's clearing-cycle event (``make
       check-clear-unit-bad``, run U1). Passed.
   * - CR2
     - medium
     - A core reset during a clear is answered with status 3 although the
       core may have performed the clear, so software cannot tell whether it
       took effect.
     - None in the design. The reset clears every counter, so either outcome
       leaves 0. Software repeats the clear before it sets CONTROL.enable,
       when only STALE can count, and then loses at most the stale packets
       taken since the reset.
     - test=clear repeats a clear after a core reset in mid-access at four
       offsets and fails unless one answer has status 3. Passed.
   * - CR3
     - low
     - A counter cleared by a read loses its count when a ring reset drops
       the answer of a read that the core has performed.
     - Counters are cleared by a write, whose answer carries no count. A
       clear whose answer is lost is repeated, and the count runs from the
       repeated clear.
     - No run clears a counter across a ring reset. test=ring_reset cuts a
       read of RECEIVED short with one and checks that the core keeps its
       registers and counters.
   * - CR4
     - low
     - If the counters were staged like the configuration, a clear sent
       while a commit is pending would act only when the pool empties, and
       the events of the codewords that drain meanwhile would be discarded.
     - The counters are not staged. The clear is performed at once and the
       commit stays pending.
     - test=clear clears counters while a commit is pending (seven times in
       a run) and checks that the commit takes effect. Passed.
