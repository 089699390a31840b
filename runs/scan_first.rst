===============================
Run SC1: first scan shift check
===============================

1 Run
=====

``make check-scan`` ran at commit 43c0aca on the finished layout of run L1
(``7_finish.odb``, built at commit 2e6563c). The target writes the netlist of
the last layout database with the router and gives it to
``scripts/scan_shift``, which traces the chains and then shifts a pattern
through all of them in the simulator. The netlist held 342,420 instances
(136,760 without fill, tap and decap cells) and 28,547 scan flops.

The trace follows each chain from ``scan_in[i]`` through SI and QN, and through
any buffers and inverters on the way, to ``scan_out[i]``. It fails on a broken
or forked chain, a flop whose clock does not come from the chain's own clock
port (``core_clk`` for chains 0 to 14, ``ring_clk`` for chain 15), a link with
an odd number of inverters, a chain ending on a synchronizer's first stage
(``stage1_q``), a scan flop on no chain and an SE pin of a flop or clock gate
that is not on ``scan_en``. The chain counts and the first-stage name are read
from the flow settings.

The shift holds ``scan_en`` at 1 and both resets asserted for the first four
cycles. Both clocks run at the shift rate of 100 MHz, with ``ring_clk`` 2.5 ns
behind ``core_clk``. Each chain gets ``00110101`` followed by pseudo-random
bits of its own seed, for the longest chain plus 100 cycles (1,992 cycles).
Every ``scan_out`` is sampled before its clock's rising edge and must equal the
pattern delayed by the traced length and inverted by the length modulo 2,
because every SDFH stage inverts (QN only). An unknown sample, a mismatch or a
failed simulation fails the check.

2 Result
========

The check passed. The following table gives each chain as the check reported
it. Repeaters are the buffers and inverters of the repair that the chain
passes through, and the inversion is that seen at ``scan_out``.

=====  ==========  ======  =========  =========  ========  ==========
Chain  Clock       Length  Repeaters  Inversion  Compared  Mismatches
=====  ==========  ======  =========  =========  ========  ==========
0      core_clk    1,892   821        0          100       0
1      core_clk    1,892   417        0          100       0
2      core_clk    1,892   172        0          100       0
3      core_clk    1,892   258        0          100       0
4      core_clk    1,892   425        0          100       0
5      core_clk    1,892   631        0          100       0
6      core_clk    1,892   1,375      0          100       0
7      core_clk    1,892   1,256      0          100       0
8      core_clk    1,892   1,146      0          100       0
9      core_clk    1,892   1,086      0          100       0
10     core_clk    1,892   930        0          100       0
11     core_clk    1,892   1,010      0          100       0
12     core_clk    1,892   1,519      0          100       0
13     core_clk    1,892   608        0          100       0
14     core_clk    1,892   428        0          100       0
15     ring_clk    167     14         1          1,825     0
=====  ==========  ======  =========  =========  ========  ==========

::

    scan_shift: 28547 scan flops, 342420 cells, traced in 4 s
    scan_shift: simulated 1992 cycles in 2 s, peak 0.5 GB
    scan_shift: PASS, 16 chains, 6 s

The run time and memory of each part are given in the following table.

=============================  =========  ===========
Part                           Time       Peak memory
=============================  =========  ===========
Netlist written by the router  under 1 s  1.0 GB
Trace (Python)                 4 s        0.3 GB
Simulation of 1,992 cycles     2.5 s      0.5 GB
Whole target                   10.6 s     1.0 GB
=============================  =========  ===========

The netlists of the placed, clock-tree and routed databases of L1 gave the
same lengths and passed too.

3 Failing inputs
================

``make check-scan-faults`` puts one fault at a time into a copy of the passing
netlist with ``scripts/scan_fault`` and passes only when the check exits 1 with
a finding on a chain. The faults and the check's findings are given in the
following table.

============  ===============================================  =============================================
Fault         Change                                           Finding
============  ===============================================  =============================================
moved         SI of chain 0's last flop moved to the net of    chain 0 broken, chain 1 forked into two scan
              chain 1's last SI                                inputs, two flops on no chain, no simulation
inverted      inverter before chain 2's last flop              odd link on chain 2, and all 100 samples
                                                               inverted in the simulation
crossed       chain 3's last flop on a ``ring_clk`` leaf       one flop on ``ring_clk``, and 55 of 100
                                                               samples wrong (observed length 1,891)
synchronizer  chain 4's last flop renamed as a first stage     chain 4 ends on a synchronizer's first stage
              (``u_scan_fault.stage1_q``)
============  ===============================================  =============================================

::

    scan_shift: FAIL chain 2: odd number of inverters between u_xbar.pair_posterior_data_q[2][121]$_DFF_P_ and u_xbar.select_posterior_data_q[2][75]$_DFF_P_
    scan_shift: FAIL chain 2: 100 of 100 samples wrong (0 unknown), first at cycle 1892, expected length 1892, inversion 0; observed length 1892, inversion 1
    scan_shift: FAIL chain 3: 1 flops clocked from ring_clk, not core_clk
    scan_shift: FAIL chain 3: 55 of 100 samples wrong (0 unknown), first at cycle 1893, expected length 1892, inversion 0; observed length 1891, inversion 0

A simulator command that cannot start also fails the check (exit 127 was
reported as a failed simulation).

4 Limits
========

The simulation has no delays. The run-time copies of the kit's cell models
give each flop output 10 ps, so that a flop whose clock leaf settles later in
zero time cannot take its neighbour's new value. A run without that delay gave
the same lengths and inversions. Hold and setup of the shift paths are
therefore not simulated and are left to the sign-off timing of the shift mode.

Only shift was checked. Capture, the switching of ``scan_en``, the clock gates'
enables outside shift and test coverage were not. The clock gates pass the
clock in the simulation because their SE pin is on ``scan_en``, which the trace
also checks. The SRAM macros are on no chain.
