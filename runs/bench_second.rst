.. ============================================================================
.. bench_second.rst : run B2, coverage, survivors and reset state
.. ============================================================================

===============================================================
Run B2: coverage, mutant survivors and the four-state reset run
===============================================================

1  Coverage build
=================

The coverage build of the testbench stopped in the simulator's generated C++
(``'__Vfork_1__sync' was not declared``). The build splits the large main
process into several functions, and the synchronization object of a
``fork ... join`` was declared in one of them and used in another. Every
fork block was taken out of the testbench. Reset pulses that overlap a
register access or each other are now made by two server processes, one for
each reset pin, and a register access can be started and its answer
collected later by the existing ring server. Every run kept its checks, and
each printed the same ring access count, status-3 count and core cycle count
as before.

The first coverage figure, before any new test, was 99.563% of lines (1,139
of 1,144) and 99.742% of branches (386 of 387). Two items were left, and
both were excluded in ``signoff/ldpc_pool.toml`` with their reasons:

=====================================  ======================================================
Item                                   Reason for the exclusion
=====================================  ======================================================
``xbar``, function ``masters_on``      builds only the message of the double-request
                                       assertion, which a passing run never prints
``pool_sched``, iteration count at     reached after 256 iterations of one codeword, over
255                                    720,000 cycles, about 8 s of the bench's 40 s
=====================================  ======================================================

The saturation of the iteration count is therefore not tested by the bench.
The testbench already allows for it in its counter check.

2  Mutant survivors
===================

Run B1 left five survivors. The design was not changed. Two got new case
data from the generator, one a new bench check, and two are equivalent at
the ports under the specification's input rules. Mutant numbers are those of
the default draw and move when the RTL changes.

================================================  ==============  ========================
Mutant                                            B1              B2
================================================  ==============  ========================
``ring_node``: ``state_q[0]`` stuck at 1 in the   survived        survived, equivalent
condition of ``complete`` (10)                                    (section 2.4)
``check_store``: write-data bit 15 of row macro   survived        survived, equivalent
0 inverted (21)                                                   (section 2.4)
``soft_read``: bit 0 of lane 6's level inverted   survived        caught by test=config
in the compare with level 6 (23)
``decoder_lane``: lower clamp of ``v2c_plus``     survived        caught by
-64 changed to -56, decoder 1, lane 29 (27)                       test=uncorrectable
``regfile``: ``access_ack`` inverted while the    survived        caught by test=dr2 and
request is still high (101)                                       every run with accesses
================================================  ==============  ========================

The mutants check at commit 6deded0 gave:

::

    PASS  mutants      2 of 2 items passed, 240 s
          pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
          pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

2.1  Acknowledge held for one cycle
-----------------------------------

With ``access_ack`` toggling while the request is high, the ring node still
sees an acknowledge sooner or later, and every access was answered. Only
the answer time moved, from 8 ring edges after the request was taken to
between 6 and 20. The testbench now checks that the answer to a lone access
on an idle ring is seen 7 to 9 ring edges after its request was taken. The
node sends it 7 cycles later, and the check allows one edge at either
crossing of the handshake. The unchanged design gives 8 in every one of
about 1,100 accesses of the traffic, core reset and ring reset runs.

2.2  Level step at read 7
-------------------------

The mutant gives a bit of lane 6 at level 6 a step of zero at read 7 instead
of T[7][6 + b] - T[6][6]. A bit at level 6 has read 1 six times, so it lies
below every threshold and reads 1 again. Every channel table gives T[7][7]
the value of T[6][6], so the correct step is zero too. Configuration B of
test=config now has a read budget of 7 and T[7][7] = 0, and a fourth codeword
under it spends seven reads. In the model the mutant changes 74 of its
decoded bits. The other codewords under B need five reads or fewer, so they
are unchanged.

2.3  Lower v2c clamp
--------------------

The mutant changes v2c only where the old c2v is negative and the posterior
plus its magnitude is below -64. That happens only when the posterior's own
LLR and three other checks are all strongly negative. The difference then
stays in the posterior's magnitude, and it reaches a sign only in a codeword
that does not converge. Test=uncorrectable now uses the hard table (31 where
most reads gave 0, else -32) with offset 1 and a read budget of 2, and holds
four failing codewords in pairs, so that one of each pair decodes its first
pass in decoder 1. In the model the mutant changes 44, 47 and 11 decoded bits
of three of them, and the RTL mutant failed at codeword 4.

2.4  Equivalent survivors
-------------------------

Bit 15 of each 16-bit check-row state is a spare bit. The decoder reads bits
14 to 0 only, and only the RTL assertion ``spare_bits_clear`` reads the
spare bits, which the mutant build leaves out. No port can show the
inverted bit, so the mutant is equivalent at the ports.

With ``state_q[0]`` stuck at 1, ``complete`` is also true in IDLE whenever
the synchronized acknowledge is high, and the answer registers then load
again. IDLE with the acknowledge high and an answer pending needs the
register file to raise its acknowledge after the node has left WAIT_ACK.
After a completion the request is low until the answer has left, so the
register file cannot acknowledge again. After an abandon the register file
is still in reset when the fallen request reaches it, which is what the
minimum core reset length of the specification ensures, so it never
performs the request. A ring reset clears the pending answer. The mutant is
therefore equivalent for every input that keeps both clocks running and the
resets at their minimum lengths. A shorter core reset would show it, but the
specification gives no outcome for one, so no run can check it.

3  Four-state reset run
=======================

``make check-reset-state`` runs ``tb/reset_state_tb.sv`` on the RTL with the
project's macro models in the simulator's four-state mode, where every
register starts unknown. Both resets are held for their minimum lengths
(45.389 ns for ``core_rst_n``, 80 ns for ``ring_rst_n``) from the start, then
the core reset alone, the ring reset alone and both together. From the first
release of each pin on, every valid, ready and last output is sampled at each
falling clock edge, and the data outputs while their valid is high. After
each reset one register write enables the pool, a descriptor raises a
soft-read request, and a register read is answered.

::

    $ make check-reset-state
    core reset 45.389 ns (minimum 45.389), ring reset 80.000 ns (minimum 80.000)
    1885 core and 131 ring samples, 0 unknown
    RESET STATE PASS

``make check-reset-state-short`` holds ``core_rst_n`` low for 2 ns (about
three core cycles), given by the plusarg ``+core_reset_ns=2.0``. The pin then
rises before the synchronized reset has acted, and ``dec_tlast`` is still
unknown. The target passes only when the run fails:

::

    $ make check-reset-state-short
    core reset 2.000 ns (minimum 45.389), ring reset 80.000 ns (minimum 80.000)
    ERROR: tb/reset_state_tb.sv:123: 2.130 ns: core control output unknown: desc_ready 0 rd_tready 0 dec_tvalid 0 dec_tlast x req_valid 0 cpl_valid 0
    1890 core and 127 ring samples, 1 unknown
    ERROR: tb/reset_state_tb.sv:295: RESET STATE FAIL

A core reset of 0.3 ns, which no clock edge samples, left five control
outputs unknown from the first sample on, and a ring reset of 5 ns left
``ring_out_valid`` unknown.

``make check-reset-random`` runs test=core_reset of the main testbench in the
simulator, with the pool's registers starting from random two-state values
(seed 11). It passed in 33 s with 243 core resets and 998 ring accesses.

4  Results
==========

The results before and after are given in the following table. B1 is the
first bench run at commit b5c9305, and B2 the runs of this record at commit
6deded0.

==========================  ==================  ====================
Check                       B1                  B2
==========================  ==================  ====================
bench, 12 runs              pass, 30 s          pass, 19.2 s
coverage, lines             no build            100% (1,130)
coverage, branches          no build            100% (385)
mutants, all                26 of 30            28 of 30
mutants, control            19 of 20            20 of 20
four-state reset run        not written         pass, fails on 2 ns
==========================  ==================  ====================

The four-state run and the random start cover the RTL only. The netlists
were not simulated here, and the gate-level runs of sign-off were not run.

5  After the RTL timing changes
===============================

The bench, coverage and mutant checks were run again on commit 4908fde, which
holds the RTL timing changes of ``runs/layout_second.rst`` (run B4).
All twelve runs pass with the same workload figures (2,816 and 10,670
cycles), coverage stays at 100% of lines and branches with the same two
exclusions, and the mutant check passes with 27 of 30 mutants caught (control
20 of 20) and three survivors. Two are the
equivalent mutants of section 2 (``ring_node`` state and the check-row spare
bit). The third is new:

::

    survivor 12 (all): rtl/column_queue.sv:32: u_soft_read.gate_rst stuck at 0 in
    'push | gate_rst', in the logic of u_soft_read.g_queue[0].u_queue.u_gate.enable

The mutant keeps the queue's clock gate closed in reset, where it should be
forced open. The queue's storage has no reset, its occupancy count is reset,
and a word is read only below the count, so a storage that misses the reset
edges holds nothing that is read afterwards. The mutant is equivalent at the
ports, and no bench test can kill it. Forcing the gates open in reset is a
rule of the project's clocking with no effect at the ports.
