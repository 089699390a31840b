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
in the interface specification, section 6. Rows CS1 to CS17 come from the
review of release 1.3's clock structure (specification, section 12.2),
made on the requirements and the plan alone, and rows CT1 to CT14 from the
same review of release 1.4's structure. Where no fix was made in this
release the row says so and what stays open. The rows are given in the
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
       window. Eight iterations then take 22,616 cycles, and four decoders
       retire a codeword every 5,736.5 cycles, within 5,800 (specification,
       section 9.1).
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
   * - CS1
     - high
     - The plan's latency table did not add up. 513 um at 0.43 ps/um with
       four nodes of 20 ps is 301 ps of trunk, not 270, and a latest point
       of about 340 ps cannot sit below a mean of 355 ps when every point
       is padded to the latest.
     - The table is worked again from trial C19's depths below the trunk
       and C20's figures, and the text states that the mean comes to the
       latest point's latency, above release 1.2's 351.6 ps after routing.
     - C19, C20 (tree stage) and the routed clock report of R12.
   * - CS2
     - high
     - The pads round down at 80% of the lack in each of three rounds, so a
       point early by up to about 27 ps keeps that lack, which alone uses
       most of the 45 ps spread.
     - Each cell gets as many whole pads as its earliest point lacks, at
       the full lack, and the routed balance then sizes each point's own
       cell down one step at a time while it is early by more than 3 ps,
       taking back a step that makes it late.
     - C20: points 322.3 to 350.9 ps after three rounds at 80% (28.6 ps).
       L19: registers 371.1 to 407.9 ps (36.8 ps) after the routed pads
       and trims. L17 showed trims at the clock stage spreading the
       registers to 69.4 ps, so they run only on the routed database.
   * - CS3
     - medium
     - A gate copy is always an ICGx4. One that serves a region of 450
       gated registers drives 45 leaf buffers, about 70 fF, and comes out
       slow and with a soft edge.
     - A copy drives at most 120 registers, 12 leaf buffers (C21). Copies
       are not sized by load beyond the routed trims.
     - C19: gate copy and leaf 44 to 135 ps against 33 to 82 ps for taps.
       L19: worst clock slew at a register 74.7 ps at SS.
   * - CS4
     - medium
     - A gate whose registers lie in many regions with fewer than the
       copy limit in each, or a few registers merged into a far copy, gets
       runs of 10 registers spread over 50 um or more, and long leaf wires.
     - A gate is copied into every region that holds any of its registers,
       so no copy takes in another region's registers, and a share over 120
       registers is split between copies (C21).
     - C19 and C20: the soft-read merge gate's leaves 40 to 50 ps after
       their point. L16 and L19: every point within 11.4 ps of its own
       mean.
   * - CS5
     - medium
     - A register near the pin behind a chain of pads and one in pair 4's
       channel share only the root, so about 330 ps of each clock path is
       its own and 5% OCV costs about 33 ps of setup at SS.
     - Release 1.4 builds a spine from the root along the pin's row to
       (194, 205) um, and the tree starts at its end, so every register,
       gate copy and macro shares the root, the spine and its end node,
       about 120 ps at SS.
     - X9 against X10 (the same tree without the spine): sign-off setup at
       SS +18.9 against +5.7 ps, hold at FF +3.1 against -0.3 ps. Sign-off
       slack of R14.
   * - CS6
     - medium
     - Near branches are mostly pad delay and far ones mostly wire, so a
       tree balanced at SS is skewed at FF.
     - Not fixed. The balance still works at SS alone (see CT3). The spine
       carries the west branches' shared pads above the taps, which leaves
       fewer pads below them.
     - R12: the worst hold at FF (+6.5 ps) is a tap's register to a gate
       copy's register of the same region, whose branch arrives 50 ps later
       at FF. X9: spread 34.1 ps at SS and at FF on the router's extraction.
       Clock report of R14 at SS, TT and FF.
   * - CS7
     - medium
     - The pads are set on placement estimates, and routing adds the most
       to the longest branch.
     - The ECO stage balances the points again on the extracted routed
       database before its edits.
     - L14: 318.0 to 413.7 ps after routing on the clock stage's balance
       alone (95.7 ps). L15 and L19: 60.4 and 36.8 ps with the routed
       balance.
   * - CS8
     - medium
     - Trunk nodes are BUFx16f cells driving up to four branches, weaker
       than the BUFx24 repeaters, and four of them cost about 80 ps on the
       latest branch.
     - Nodes are BUFx24 cells, as strong as the repeaters, since release
       1.3's C21. A node driving six branches of up to 150 um still takes
       25 to 33 ps at SS against 24 to 27 ps for a repeater (X9), and fewer
       children per node were not tried (see CT1).
     - C17 trunk chain: 34 to 44 ps a repeater stage, about 20 ps a node.
       X9's trunk stages on extracted parasitics.
   * - CS9
     - medium
     - Copied gates are made after synthesis, so the final netlist holds
       more gates than the synthesized one.
     - Each copy keeps its gate's enable and test enable and its name with
       a region suffix, and the equivalence checks run on the final
       netlist. The project's direct proof against the RTL found no
       relation for the copies' registers within its budget, so ``make
       equiv`` proves the RTL against synthesis and synthesis against the
       layout's netlist with copied gates allowed.
     - R12: sign-off's equiv and rtl checks passed, the direct proof ended
       without an answer. Q2: both proofs of ``make equiv`` passed on R12's
       layout.
   * - CS10
     - medium
     - Wide trunk wires on M6 and M7 and repeaters on the shortest way may
       break the kit's rules or land over macros.
     - Each trunk wire takes the L with less length over macros, repeaters
       stand only on free sites, and the wires keep twice width and spacing.
     - Router violations of L14 to L19 (none) and sign-off DRC of R12.
   * - CS11
     - low
     - The 40 ps lead of the macro clocks is fixed rather than derived, and
       the pad quantum lets it land up to 22 ps further.
     - Kept from release 1.2's plan. The lead is reported by the clock stage
       and the read and write paths are judged by sign-off slack.
     - L19: macros 35.4 ps ahead of the register mean at SS. Sign-off slack
       of R12.
   * - CS12
     - low
     - Scan links between points can carry the pads' residual and the
       spread inside a point.
     - The chains are stitched again by clock latency after the tree, as
       before, and chain 15 alone runs on ring_clk.
     - Shift-mode hold of R12 and make check-scan.
   * - CS13
     - low
     - The plan's minimum of 60 registers a region contradicted its range
       of 100 to 450, and nearest-neighbour merging can join a channel
       segment to a grid cell across a macro.
     - The range is 60 to 450. Merging across a macro is not prevented.
     - C20: 120 regions.
   * - CS14
     - low
     - Release 1.2's latency table by area covered 27,752 of the 31,848
       registers.
     - Rows for the other four pair channels and the check-row area added.
     - R9's register latencies at SS, by area.
   * - CS15
     - low
     - The plan clocks 17 macros where the requirements plan 19.
     - None. The block is built with two decoders (section 13.1), whose
       two message macros are the 17th and 16th.
     - The floorplan check of every run (17 macros placed).
   * - CS16
     - low
     - With about 375 ps of insertion delay, output ports would miss their
       budget if it counted from the clock pin.
     - None. Port budgets count from the mean register arrival (the
       reference pin of the constraints), so they move with the tree.
     - Sign-off's port timing in R12 and the views read-back.
   * - CS17
     - low
     - The 45 ps spread and the 351.6 ps mean are not requirements, and the
       plan's own forecast misses the first.
     - None. Both are release 1.3's own targets, the spread from the tree
       plan of section 12.2 and the mean from release 1.2. A miss is
       recorded with its cause.
     - R12's clock report against R9's.
   * - CT1
     - high
     - The mean misses 351.6 ps (X9: 387.9 ps), and the plan's reason did
       not add up: at its own 0.31 ps/um the 536 um to the farthest tap
       costs 166 ps, while the latest branch takes about 345 ps.
     - Not met. The finding holds: the latest registers after routing sit
       behind clock-stage pads (R14: about 118 ps of pads to pair 1's
       channel), while pair 4's channel would reach its tap at about
       240 ps without its three pads. The plan now says so. A balance that
       takes pads back after routing, and nodes with fewer children, were
       not tried. The target stays open with its figure.
     - X9's latest branch, stage by stage. R14's branches to pair 1's and
       pair 4's channels. Clock report of R14.
   * - CT2
     - high
     - The latency table's rows summed to 405.5 ps against a latest point
       of 394.7 ps, mixed figures from before and after the routed pads,
       and left the spread's population and the lead's corner unstated.
     - The table is given from one run after the routed balance, with
       registers only in the spread and the macros' lead apart, at SS and
       FF.
     - Clock report of R14 at SS, TT and FF.
   * - CT3
     - high
     - The balance works at SS only. By the plan's own ratios a pad that
       stands in for trunk leaves 0.18 ps of skew at FF for each ps, and
       for bare wire 0.41 ps, so a point beside the spine's end could
       open by up to 40 ps at FF.
     - Not fixed in this release. The spread at FF is measured and
       reported; balancing against both corners stays open.
     - X9: 34.1 ps at SS and at FF on the router's extraction. R14's
       clock report and sign-off's hold at FF.
   * - CT4
     - high
     - Port paths time against a reference register that shares only the
       spine with the port register, so OCV and skew cost 26 to 52 ps of
       the budget at SS, and the plan gave no port budget or skew limit.
     - Not fixed. The budgets stand in the constraints (284 ps for the
       streams, 355 ps for the command ports, from the mean arrival), and
       sign-off's clocks check bounds the port registers' skew.
     - Sign-off slack and clocks check of R14.
   * - CT5
     - high
     - Setup WNS at SS (+18.9 ps in X9) and hold WNS at FF (+3.1 ps) miss
       release 1.2's +34.1 and +11.9 ps.
     - The closing stage repairs setup to 5 ps on the router's timer,
       which read 33.1 ps below sign-off on X9. Hold is repaired to the
       1.8 ps gap only, since 14 ps took 1,670 to 2,023 more buffers
       (X11, X12). Hold stays open.
     - X9, X11, X12 and sign-off slack of R14 (+23.6 ps at SS, the router's
       timer 10.8 ps below it).
   * - CT6
     - medium
     - A gate copy hangs on the feed of its region's first tap, while the
       region's other taps may part from it as high as the spine's end, so
       a hold path between them carries more OCV at FF.
     - Not fixed. Keeping a region's taps and copies under one node was
       not tried.
     - Sign-off hold at FF of R14.
   * - CT7
     - medium
     - The macros' 40 ps lead is not derived from the SRAM paths, X9
       reached 33.0 ps, and pads can only delay, so a late macro cannot be
       brought forward.
     - Kept from release 1.2's plan. The read and write paths are judged by
       sign-off's slack, and a macro later than its lead allows is left as
       it is rather than delaying every register.
     - Clock report of R14 (macros' lead at SS and FF), sign-off slack.
   * - CT8
     - medium
     - The enable paths of the 362 gate copies, about 60 ps ahead of their
       registers, have no budget in the plan.
     - Left to timing: the copies' enables are timed as any path and
       repaired with the rest.
     - Sign-off slack of R14.
   * - CT9
     - medium
     - Scan shift, the chain order against the balance points and the hold
       buffer counts were not addressed.
     - The chains are stitched again by clock latency after the tree, as in
       release 1.3 (section 12.5). The buffers are counted by class.
     - ``make hold-buffers`` and ``make check-scan`` of R14.
   * - CT10
     - medium
     - The plan gave no power figure against 244.5 mW beyond the leaves'
       saving.
     - The clock network's power is given by kind of cell from sign-off's
       power report, for R12 and R14.
     - Sign-off power of R12 and R14.
   * - CT11
     - low
     - The plan rejected M8 for the router's faults, whereas the
       requirements keep signals on M1 to M7 and give M8 and M9 to power.
     - The requirements' layer rule is the reason given. X5 to X8 stay in
       the trial record as layouts outside the rule, not as candidates.
     - The floorplan check of R14 (no signal above M7).
   * - CT12
     - low
     - The stage model (24 ps plus 0.012 ps/um plus r c l^2 / 2) fits
       neither measured stage, and leaves out the wire's resistance
       against the next input.
     - The plan quotes the measured stages as they are and uses the model
       only for the pitch.
     - X9's and R12's extracted stages.
   * - CT13
     - low
     - "The spine lengthens no branch" holds for the latest branch only: a
       region near the pin is 63 um from the root directly and 431 um by
       way of the spine.
     - Corrected in the plan, with the pads that the points near the
       spine's end take.
     - Pads of R14.
   * - CT14
     - low
     - Figures named no run or corner.
     - Each figure of the plan names its run and corner.
     - Section 12.2 of the specification.

