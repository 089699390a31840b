.. ============================================================================
.. signoff_second.rst : runs R3 and R4, sign-off and release 1.0
.. ============================================================================

========================================================
Runs R3 and R4: sign-off of the final layout and release
========================================================

1  Run
======

R3 is ``make signoff`` in a clean clone of commit 2fa0816, with ``build/``
linked to an empty folder under ``/var/cache``. It rebuilt every stage from
synthesis to the hand-off views with eight threads, ran the sign-off command
on four cores with ``--record``, and then the project checks. It took 119
minutes in all, and the sign-off command's last check, DRC, ended 6,012 s
after the command started. Its layout is the same DEF, byte for byte, as that of
L5 (``layout_third.rst``), and ``runs/signoff.csv`` is the file that this run
wrote.

The sign-off command's verdict::

    SIGNOFF PASS ldpc_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_iteration_cycles=2816 bench_codeword_interval_cycles=10670 bench_decoders=2
             bench_decoder_busy_pct=98.8 synth_cells=1.0626e+05 die_area_um2=1.0942e+05
             core_area_um2=1.0654e+05 cell_area_um2=23232 wire_length_um=2.7708e+06 power_mw=245.75
             period_ns=0.7092 setup_slack_ns=0.038373 hold_slack_ns=0.009824 timed_endpoints=1.3666e+05
             exceptions=10 excepted_endpoints=236 max_delays_ns=10.709 decoder_cycles_per_codeword=21340

The lock check is not applicable in a clone outside the project's own
folder, where the locked limits are not beside it. ``signoff run --only
lock`` passed in the project folder at commit 33b792a, with the die-area goal
in the limits.

2  Report lines
===============

The deciding lines of the report are the following::

    setup/func/SS     pass 0.038373 ns, u_soft_read.arrive_levels[170]$_DFF_P_/QN to u_soft_read.merge_sum[223]$_DFF_P_/D
    hold/func/FF      pass 0.009824 ns, u_xbar.g_pair[0].u_pair.level_read_q[109]$_DFF_P_/QN to
                      u_xbar.g_pair[0].u_pair.level_read_q[111]$_DFF_P_/SI
    hold/func/SS      pass 0.021135 ns, desc_data[48] to u_pool_sched.incoming_address_q[24]$_DFF_P_/D
    port_skew/func/SS/core_clk pass 0.021333 ns (at most 0.03546); 0 of 472 port registers over
    slew/func/TT      pass 50.986 ps (at most 60); 0 of 32015 pins over
    drop/VDD          pass 2.8827 % (at most 3), 20.2 mV at clkbuf_leaf_1130_core_clk (235.737, 86.67)
    drop/VSS          pass 2.3436 % (at most 3), 16.4 mV at clkbuf_leaf_791_core_clk (38.745, 97.2)
    drc deck          pass ran 258 rules; 0 judged markers; 320009 markers in 16 rules that stock blocks break too
                      note: the deck ran on 227 of the die's 1131 windows
    cells             pass 1.0612e+05 cells (at most 2.4e+05), buffers and ties aside
    total power       pass 245.7 mW on the run test=workload, mode func, corner TT
    mutants           pass 27 of 30 caught (90%), control 20 of 20
    lines, branches   pass 100 % and 100 %

3  Project checks
=================

Every project check of the run passed. Their figures are given in the
following table.

======================  ==================================================================
Check                   Result
======================  ==================================================================
SLVT share              12.9% of 146,573 cells (LVT 14,070, RVT 113,586, SLVT 18,917)
Floorplan               core 385.34 x 276.48 um, utilization 0.605, six pair channels of
                        21.18 um, no cell in a halo, 14 channel mouths blocked
Pin order               474 north pins on M5 and 167 west pins on M4 in the planned order,
                        read from ``7_finish.odb``
Clock report (SS)       ``core_clk`` registers 324.6 to 435.3 ps, mean 350.9; port
                        registers -21.8 to +13.4 ps of the mean; SRAMs 41.0 ps ahead
Clock report (TT, FF)   means 271.9 and 229.8 ps, spreads 88.4 and 74.8 ps
Scan shift              16 chains (15 of 2,123 or 2,124 flops, one of 167), no mismatch
Reset runs              four-state run with minimum resets, no unknown control output;
                        random-start core reset run, BENCH PASS
View read-back          LEF and pin table against the DEF; the three Liberty views
                        within 2.0 ps of the flat block at every port group but reset
Hold buffers            12,574 (runs/analysis_first.rst gives the method)
======================  ==================================================================

The reset ports read 184 to 275 ps more slack in the views than in the flat
block, because a view holds a reset as an ordinary setup arc. The
integration notes say how the top must bound them.

4  Hold buffers
===============

``make hold-buffers`` on the final layout gave the following count, with
the medians in ps.

::

    class                   buffers   share  endpoints  per end   slack    skew    hold  same leaf  no logic
    macro input                  80    0.6%         78     1.03    46.7    10.1    50.0         0%       91%
    register to register       2137   17.0%       1572     1.36    40.2    35.0     4.8         0%       70%
    scan shift                 9711   77.2%       6707     1.45    32.7    27.9     7.9         2%      100%
    port                        614    4.9%        179     3.43    35.2       -     3.8          -       98%
    other                        32    0.3%         30     1.07   102.5   103.1     4.2         0%      100%
    total                     12574

Against the layout of R2's flow (A1: 20,650), the SLVT tree took the
macro-input buffers from 914 to 80, the register-to-register ones from 5,556
to 2,137 and the scan-shift ones from 13,382 to 9,711. The scan shift links
are the largest class because the chains are stitched by location before the
tree exists, so 98% of the buffered links join flops on different clock
leaves. The SRAM inputs' hold time is the macro view's 50 ps on every input
pin (``ce_in``, ``we_in``, ``addr_in``, ``wd_in``). With the SRAM clocks
41 ps ahead of the registers and the shorter tree, 80 buffers remain there.
The port buffers answer the
0 ps minimum input delay of the specification, 609 of them on inputs.

5  Pictures
===========

The routed layout of R3, drawn by ``scripts/layout_picture`` and reduced to
800 pixels and 64 colours with ImageMagick's ``convert``:

.. image:: layout_r3.png
   :width: 600

The global-route congestion map of the same layout, drawn by
``scripts/congestion_picture``. It reroutes the final placement with
OpenROAD's global router under the flow's layer settings, because the
router that built the layout draws no picture, so its usage (29.9%, no
overflow) is that router's and not the flow's. The hottest edges are the
mouths of the pair channels and the M5 to M7 tracks over the posterior
macros.

.. image:: congestion_r3.png
   :width: 600

6  Release 1.0 (R4)
===================

R4 is ``signoff run signoff/ldpc_pool.toml --release -j 4`` in the clone of
R3, on R3's layout, with its own output folder. It started while R3's DRC
was running and took 90 minutes. Its verdict::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldpc_pool: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check that R3 passed, passed again under the release bars, with the
same figures, and the record check found all 20 figures equal to those that
R3 wrote to ``runs/signoff.csv``. ``signoff/pending`` was empty. The lock
check is not applicable in a clone outside the project folder, so
``signoff run --only lock`` was run in the project folder at commit fd497c1
and passed (2 of 2 items). Release 1.0 is commit 2fa0816. The repository
carries no tag, so the README names each release by its commit.

7  Not checked
==============

DRC ran on a sample of 227 windows in R3, and with D1 to D3 on 558 of the
die's 1,131. The SRAMs are black boxes in DRC and LVS. The SRAM timing,
power and IR drop are estimates. The lock check was not applicable in the
clone, as said above.
