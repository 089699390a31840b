==========================================
Run B1: first sign-off run of the testbench
==========================================

``signoff run signoff/ldpc_pool.toml --only lock,design,bench,mutants,coverage``
on the RTL of commit b5c9305 passed lock, design, bench (16 of 16 items) and
mutants, and could not build coverage.

::

    PASS  bench        16 of 16 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 338 s
    ERROR coverage     1 of 2 items passed, 20 s
    figures: bench_iteration_cycles=2816 bench_codeword_interval_cycles=10670 bench_decoders=2

The workload gives 2,816 cycles an iteration against 2,900 and
10,670 x 2 = 21,340 decoder cycles a codeword against 23,200. Five mutants
survived, within the bars but each still owed a better test:

=====  =======================================================================
No.    Mutant
=====  =======================================================================
10     ``ring_node.sv:90``, ``state_q[0]`` stuck at 1 in the answer condition
21     ``sram_256x128.sv:14``, one check-store write-data bit inverted
23     ``soft_read.sv:511``, a level compare bit inverted for read 6
27     ``decoder_lane.sv:41``, the -64 clamp constant of v2c changed
101    ``regfile.sv:110``, ``access_ack`` inverted while the request is low
=====  =======================================================================

The coverage build stops in the generated C++ (``'__Vfork_1__sync' was not
declared``) at a fork of the testbench, so no coverage figure exists yet.
