.. ============================================================================
.. analysis_first.rst : runs A1 to A3, hold buffers and pair enables
.. ============================================================================

=========================================================
Runs A1 to A3: hold buffers and the pair enable registers
=========================================================

1  Layout read
==============

Every figure below comes from the finished layout of commit 33b792a, built by
``make finish`` (``7_finish.odb`` with its extracted SPEF, and
``7_finish.def``). Its synthesis was repeated at the same commit with ``make
synth THREADS=3`` and gave the same netlist, byte for byte. Run A1 is the
hold-buffer count, A2 the sign-off register check of this layout without the
``[[retimed]]`` entry, and A3 the same check on a copy of the RTL with packed
pair enables.

2  Hold buffers by endpoint class (A1)
======================================

A hold buffer is an instance named ``holdN`` with a buffer master, which is
how the router's hold repair names what it adds. The final layout holds
20,650 of them (13,477 BUFx2 and 7,166 BUFx4 in RVT, seven in SLVT). The
three repair stages' logs count 11,595 at the clock tree, 8,252 at routing and
803 in the ECO stage, the same total. ``make hold-buffers`` counts each buffer
once, by the worst hold path through its output at the fast corner, and
classes it by that path's endpoint. The following table is its output.

::

    class                   buffers   share  endpoints  per end   slack    skew    hold  same leaf  no logic
    macro input                 914    4.4%        555     1.65    59.6    18.9    50.0         0%       97%
    register to register       5556   26.9%       3165     1.76    41.8    42.0     4.9         0%       62%
    scan shift                13382   64.8%       7597     1.76    32.0    35.0     8.1         2%      100%
    port                        707    3.4%        189     3.74    47.6       -     4.2          -       98%
    other                        91    0.4%         63     1.44   117.6   106.2     4.4         0%      100%
    untimed                       0    0.0%          0        -       -       -       -          -         -
    total                     20650

    Scan links from register to register
      all links                                  31993,  33.6% on one clock leaf
      links with a hold buffer                    7613,   3.7% on one clock leaf

Slack, skew and hold are medians in ps. Skew is the capture clock's arrival
less the launch clock's in the hold check, so it holds the 5% early and late
derates on the part of the two clock paths that they do not share. The
script refuses a database it can't read and one without hold buffers or
macros. ``make hold-buffers-bad`` shows both on a truncated copy of
``7_finish.odb`` and on ``4_place.odb``::

    hold-buffers-bad: refused build/ldpc_pool/bad/truncated.odb: [ERROR ORD-0054] odb file ... is invalid: the file ends early or is damaged (at byte 999980)
    hold-buffers-bad: refused build/ldpc_pool/4_place.odb: Error: hold_buffers.tcl, 49 hold_buffers: 4_place.odb holds no hold buffer (holdN)

2.1  Scan shift
---------------

Two thirds of the buffers sit on shift paths, each a direct link from one
flop's output to the next flop's scan input. The chains are stitched by
location after the first global placement, before the tree exists, so
neighbours in a chain often hang on different leaves. A third of all links
share a leaf, but only 3.7% of the buffered ones do. On a buffered link the
hold check sees 35 ps of skew, which the launching flop's clock-to-output
alone cannot cover against the 8 ps uncertainty, the flop's 8 ps hold time
and the 15 ps repair margin. With the derates set to 1.0, a sample of 223 of
these buffers reads 18 ps of skew in place of 35, so about half of it is OCV
on the unshared clock path. Ordering each chain by clock leaf after the tree
would remove most of these paths' skew. This was not tried.

2.2  Register to register
-------------------------

The largest groups are wide copy stages with no logic between the registers:
the crossbar's select, pair channel and bank-pair pin registers of the write
words (``u_xbar.pair_posterior_data_q``, ``u_xbar.pair_level_data_q``,
``u_pair.posterior_write_data_q``, ``u_pair.level_write_data_q``) and the
soft-read path's staging registers (``m_write_data_p``, ``merge_levels``,
``arrive_posterior``). No buffered pair shares a clock leaf, and the median
skew of 42 ps is at the tree's 45 ps skew bound. The tree spends skew on
setup up to that bound, and a copy stage pays for it with hold buffers.

2.3  Macro inputs
-----------------

The SRAM hold time is the cause here. The platform's Liberty views of
fakeram7_256x256, fakeram_256x128 and fakeram7_64x256 give every input pin
(``ce_in``, ``we_in``, ``addr_in``, ``wd_in``) a hold constraint of 0.050 ns
against the rising clock, rise and fall, at both slew points of the table.
The macros have this one typical view, so the same 50 ps applies at the fast
corner, where a flop's clock-to-output is far shorter. 97% of these paths
come straight from the bank-pair pin registers, and at the fast corner the
macro clock arrives 19 ps after those registers' (median). 782 of the 914
buffers are on the write data of the 256x256 macros, 52 on the message
macros and none on the check-row macros.

2.4  Ports
----------

704 buffers serve input ports, 587 of them on ``rd_tdata``. The
specification's minimum input delay is 0 ps from the mean clock arrival,
because the neighbour abuts, so each port register needs its whole hold time
and margin from the input wire and buffers (3.7 buffers per endpoint).

2.5  Slack left behind
----------------------

The buffered paths keep a median hold slack of 32 to 60 ps at the fast corner
against the 15 ps repair margin, and 61% of the scan-shift and 87% of the
register-to-register ones keep more than 30 ps. The same count on
``5_cts.odb`` (placement estimate) gives medians of 21 ps (scan shift) and
23 ps (register to register), so the slack grew after the clock tree stage.
The 91 buffers of class other, on the read data
of pair 5's level macro, keep 118 ps. Why the later stages' repair asked for
buffers that the extracted layout does not need was not traced, and removing
any was not tried.

3  Pair enable and write registers (A2, A3)
===========================================

3.1  Registers
--------------

The RTL has three stages for each of the four macro controls of a bank pair
(posterior enable and write, level enable and write). Each stage is a plain
copy of the one before. The following table gives them for the six pairs.

=========================================================  ============  ===================  =====
Register                                                   File          Declared             Count
=========================================================  ============  ===================  =====
``select_{posterior,level}_{enable,write}_q``              xbar.sv       ``logic x [PAIRS]``  24
``pair_{posterior,level}_{enable,write}_q``                xbar.sv       ``logic x [PAIRS]``  24
``g_pair[N].u_pair.{posterior,level}_{enable,write}_q``    bank_pair.sv  ``logic x``          24
=========================================================  ============  ===================  =====

Synthesis kept all 72 under their own names. The synthesis log names none of
them, the register list of the stage reports (``synth_stages/ladder.txt``)
gives each as kept, and none is merged, dropped or retimed. Each is a
DFFHQNx1 whose QN output feeds an inverter into the next stage, as for every
other register of the netlist. In ``7_finish.v`` the chain of pair 0 is
``select_posterior_enable_q[0]`` to ``pair_posterior_enable_q[0]`` to
``g_pair[0].u_pair.posterior_enable_q`` to the ``ce_in`` pin of pair 0's
posterior macro. The synthesis keep settings were not changed.

3.2  Cause of the register check failure
----------------------------------------

The check's RTL reader lays each one-bit unpacked array ``logic x [PAIRS]``
out as a vector with element 0 on the top bit, and names each register by its
bit. In that reading ``u_xbar.pair_posterior_enable_q[5]`` holds pair 0 and
feeds ``g_pair[0].u_pair.posterior_enable_q``, while the netlist's
``u_xbar.pair_posterior_enable_q[0]`` holds pair 0. The check then finds the
next states of the 24 pair-stage and 24 pin-stage registers different (A2)::

    FAIL  rtl          5 of 6 items passed, 714 s
            fail registers: 48 of 32125 registers' next states differ from the RTL: u_xbar.g_pair[0].u_pair.level_enable_q, ...

The select stage carries the same reversed names and passes. How the check
pairs that stage was not traced. The arrays of wider elements (addresses,
data) get names of another form in the two readings and pass.

In A3 the twelve arrays were declared ``logic [PAIRS-1:0]`` in a copy of the
RTL, which leaves the function and the netlist's names as they are, and the
same layout was checked without the entry::

    PASS  rtl          7 of 7 items passed, 855 s
            note: not a full proof: 21 of 100829 compare points rest on 20000 random cycles (u_pool_sched.ahead_q[0][0], ...)

The RTL is frozen, so the copy was not committed. The ``[[retimed]]`` entry
stays until the RTL is next changed, with its reason stating this cause.

4  Pictures
===========

``doc/floorplan.png`` is drawn from ``7_finish.def`` by
``scripts/floorplan_picture.py`` (``make floorplan-picture``). Placed cells
are coloured by the top-level instance of their unit. Only registers keep
their unit in their names, so every other cell takes the unit that most of
its loads have, and then that of its drivers. Buffers and inverters traced
back from clock pins form the clock tree. 30 cells (26 buffers and 4 tie
cells that drive only output ports) have no unit. M5, M8 and M9 straps are
drawn faint and signal wires are left out.

``make layout-pictures`` writes ``routed.png`` (all layers) and
``congestion.png`` into ``build/ldpc_pool/pictures``. The congestion map
routes the final placement again with OpenROAD's global router, under the
flow's layers and adjustments, and draws its usage grid (0.57 um cells). That
router reads 30.3% usage and no overflow, against the flow's own router at
the routing stage. The hottest cells are at the north mouths of the six pair
channels. Over the macros the usage counts the layers that the macros block.

5  Not checked
==============

The chain reordering of section 2.1 and the removal of surplus hold buffers
of section 2.5 were not tried. The hold figures are from the router's timer
with both corners loaded and ``scan_en`` left free, as the flow repairs, not
from sign-off's per-mode runs. The register check's pairing of the select
stage was not traced.
