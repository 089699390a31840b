.. ============================================================================
.. bench_third.rst : runs B5 to B7, busy share and mutant survivors
.. ============================================================================

======================================================
Runs B5 to B7: decoder busy share and mutant survivors
======================================================

1  Decoder busy share (B5)
==========================

The workload run now prints the share of cycles in which the least busy
decoder holds a codeword, between the first and the last retirement
(``FIGURE decoder_busy_pct``). The testbench may not reach inside the pool,
so it reads the STATUS register's busy-decoder bits over the register ring
without pause and counts each sample until the next one (specification,
section 9.4). The run fails if nothing retires, if the window is empty, if
the samples do not cover it, or if two samples inside it lie more than 500
cycles apart. With ``+status_poll=100``, a testbench-only plusarg that spaces
the reads, the run failed as it should::

    STATUS samples at cycles 28395 and 29945 lie more than 500 cycles apart inside the retirement window

B5 is ``signoff run --only bench`` at commit d39893a, which passed 16 of 16
items in 44 s. Its figures are given in the following table.

=================================  ================================
Figure                             B5
=================================  ================================
Longest iteration                  2,816 cycles
Interval between codewords         10,670 cycles
Decoder-cycles per codeword        21,340 (two decoders)
Busy share, least busy decoder     98.8% (148,404 of 150,196 cycles)
Busy share, other decoder          99.8%
STATUS samples                     1,218, at most 141 cycles apart
=================================  ================================

All 16 workload codewords converge in their eighth iteration and none
earlier, in the model and in the simulation. The share is sampled, so a gap
shorter than about 140 cycles can be missed, and the specification sets no
limit on it. The failures for no retirement and an empty window were not
triggered.

2  Mutant runs
==============

The sign-off command's design, bench, coverage and mutants checks were run on
four cores at commit 33b792a (run B6) and again at commit e0fc337 (run B7).
Between the two, only ``scripts/mutant_rtl``, the target ``make mutant-equiv``
and its recipe and notes in ``tools/`` were added. The RTL and the testbench are the same in both.

::

    signoff run signoff/ldpc_pool.toml --only design,bench,coverage,mutants -j 4 --out OUT

Every check passed in both runs, and the same three mutants survived. The
times are given in the following table.

==========  ==============  ==============
Check       B6              B7
==========  ==============  ==============
design      4 s             14 s
bench       71 s            108 s
coverage    72 s            106 s
mutants     397 s           490 s
Wall clock  6 min 38 s      8 min 12 s
==========  ==============  ==============

Both runs report the same mutant figures:

::

    PASS  mutants      2 of 2 items passed, 490 s
          all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
          control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 10 (all): rtl/ring_node.sv:90: u_ring_node.state_q[0] stuck at 1 in
          'state_q == WAIT_ACK', in the logic of u_ring_node.complete
    note: survivor 12 (all): rtl/column_queue.sv:32: u_soft_read.gate_rst stuck at 0 in
          'push | gate_rst', in the logic of u_soft_read.g_queue[0].u_queue.u_gate.enable
    note: survivor 21 (all): rtl/sram_256x128.sv:14: u_check_store.request_data_q[15]
          inverted at pin wd_in of u_check_store.g_rows[0].u_rows.u_macro

The command's own proof of each survivor ran into its time limit. For 21 it
found the macro pin itself different, as every macro pin is an output of
that proof.

3  Method
=========

``scripts/mutant_rtl`` writes a copy of the RTL with the source form of one
survivor. ``make mutant-equiv MUTANT=NAME`` synthesizes that copy and proves
it against the unchanged RTL on one unit, in the mode of the netlist
equivalence check (registers free, both resets at the start, ``scan_en`` held
at 0 as in the sign-off runs). Only exit code 0 passes. The three survivors
are given in the following table.

======  ======================  =====================================================  =============
Mutant  Name                    Source form                                            Unit
======  ======================  =====================================================  =============
10      ``ring_node_complete``  ``complete`` from ``{state_q[1], 1'b1} == WAIT_ACK``   ``ring_node``
12      ``queue_gate_reset``    ``.gate_rst`` of soft-read queue 0 tied to 0           ``soft_read``
21      ``check_row_spare``     write bit 15 of check-row macro 0 inverted             ``ldpc_pool``
======  ======================  =====================================================  =============

``soft_read`` was run with the pool's NUM_DECODERS of 2. The verdicts are
kept in ``tools/logs/mutant_equivalence.txt``. The runs of the recipe used
four threads and a budget of 1,500 s.

4  Spare check-row bit (21)
===========================

The check-row state is 16 bits, of which bits 14 to 0 carry min1, min2, idx
and par (design specification, section 4). The decoder reads bits 14 to 0
of each state, and bit 15 is read only by the assertion ``spare_bits_clear``,
which the mutant build leaves out. A flipped bit 15 is stored, read back into
``read_data_q`` and then dropped.

The change reaches only a macro pin, so it cannot be proved with the macros
as boxes. The proof therefore reads the project's behavioural model of the
256x128 macro as logic in both designs (the same model that the bench and
sign-off use), with the other 14 macros compared at their pins:

::

    make mutant-equiv MUTANT=check_row_spare THREADS=4

It passed (exit 0) in 162 s, with 335 outputs and 3,734 pins of the 14 boxed
macros compared. As the bad input of the same job, ``check_row_used``
inverts bit 14 (par), which the decoder reads. That run did not pass: it
ended without an answer (exit 2) after 1,377 s, with 7,236 registers left
without a partner. A run that fails with a trace (exit 1) was not obtained
on this unit.

Survivor 21 is therefore proved equivalent at the ports, under the
behavioural model of the check-row macro and with ``scan_en`` at 0. No bench
test can kill it, and the bench was not changed for it.

5  Soft-read queue gate (12)
============================

The mutant keeps the clock gate of soft-read queue 0 closed during reset,
where the design specification, section 12.1, has every soft-read gate run in
every reset edge but the first and in the first cycle after it. The queue's
storage has no reset, and after a reset the unchanged design holds the word
that was on its input in reset, while the mutant keeps the word from before.
The queue's count is reset, and a word is read below the count only. The
stale word still reaches ``stage_bits`` and the inputs of the entry registers
while the empty queue's pair is selected. ``stage_bits`` is used only for a
first read, behind the write gate. During a first read that gate opens only
on a decision for a queue that is not empty, and in reset the first-read flag
is clear. The entry registers load only on a decision for a queue that is not
empty, or in reset, when no pair is selected. The first beat of a packet
pushes queue 0 in any case, which overwrites the stale word in both designs.

The runs on ``soft_read`` gave the following results.

===========================  ======  =========================================================
Run                          Time    Result
===========================  ======  =========================================================
``scan_en`` held at 0        949 s   no answer (exit 2), and no trace that parts the designs
``scan_en`` free             47 s    difference (exit 1) at ``m_write_data_l[112]`` in frame
                                     916, with a witness that the checker marks incomplete
===========================  ======  =========================================================

Two earlier runs of the same job, written by hand before the recipe, ended
the same way with ``scan_en`` at 0: one on ``soft_read`` after 724 s, and one
on the whole pool after 957 s. The netlist of the mutant was proved equal to
the mutant's own RTL with ``scan_en`` free (4 s), so the difference is not an
artefact of synthesis.

The difference with ``scan_en`` free was not reproduced. The witness was
replayed in the simulator on both RTL copies from random starts, and a random
simulation of both copies of ``soft_read`` (400,000 cycles, up to 4,118
resets, ``scan_en`` high in 0%, 1%, 10% and 50% of the cycles) showed no
output difference. Neither probe is kept in the repository. The reasoning
above gives no case in which the stale word reaches an output, and a raised
``scan_en`` opens the queue gate in both designs alike, so the difference
found is not understood. Mutants seen only when a gate's test pin rises are
set aside by sign-off, but that analysis did not finish here either.

The mutant breaks the clocking rule of section 12.1 at the gate itself, and
the checker lists the gate's enable as the one point that differs. The
testbench sees only the ports and cannot observe the gate. No bench test was
found, and the survivor stays listed: equivalent at the ports by reasoning,
not proved.

6  Ring node state (10)
=======================

With ``state_q[0]`` stuck at 1, ``complete`` is also true in IDLE while the
synchronized acknowledge is high, and the answer registers load again. The
answer that leaves changes only when an answer is pending in IDLE, the ring
keeps the node from sending it, and the register file raises its acknowledge
without a request. On the unit alone the checker finds it at once. ``make mutant-equiv
MUTANT=ring_node_complete`` ended in 2 s with a difference (exit 1) at
``ring_out_data[47]``, a bit of the answer's status.

A directed simulation of the ring node alone, not kept in the repository,
showed the case: after a read completed with status 0 and data 0x11111111,
an acknowledge raised with no request while the answer waited made the
mutant send status 1 and data 0x22222222.

In the pool the register file acknowledges only a synchronized request. The
request is low from the completion or abandon until the answer has left, so
the case needs a core reset that ends before the fallen request reaches the
register file, which then performs the request again. The minimum core reset
length of the interface specification, section 9.4, rules this out. The
equivalence checker has no way to hold the reset pin to that minimum across
two clocks, and with the pin free the pool is not equivalent. No bench test
can kill the mutant, because the specification gives no outcome for a
shorter core reset. The survivor stays listed as equivalent under the
specification's input rules, not proved.

7  Results
==========

The results before and after are given in the following table.

=================================  ========================  ========================
Item                               B6 (commit 33b792a)       B7 (commit e0fc337)
=================================  ========================  ========================
bench, 12 runs                     pass                      pass
coverage, lines and branches       pass, same exclusions     pass, same exclusions
mutants, all                       27 of 30 (90%)            27 of 30 (90%)
mutants, control                   20 of 20 (100%)           20 of 20 (100%)
survivor 10                        argued equivalent         differs on its unit, not proved
survivor 12                        argued equivalent         no answer with ``scan_en`` at 0
survivor 21                        argued equivalent         proved equal at the ports
=================================  ========================  ========================

The sign-off figure does not change, because the command counts only its own
proofs. With survivor 21 taken as equivalent, the bench catches 27 of 29
mutants (93.1%).

8  Not checked
==============

- No survivor was killed, and the testbench was not changed.
- The proof of 21 rests on the behavioural model of the 256x128 macro. Its
  bad input ended without an answer, not with a trace.
- The difference that the checker reports for 12 with ``scan_en`` free was
  neither reproduced nor explained.
- The rule that the soft-read gates run in reset is checked by no test.
- Survivor 10 is argued for inputs within the minimum reset lengths. That
  argument was not proved.
- ``make mutant-equiv`` is not part of CI.
