.. ============================================================================
.. views_second.rst : run V3, the views read-back with the sign-off reference
.. ============================================================================

==============================================================
Run V3: views read-back with the parasitics read first
==============================================================

1  Finding
==========

R7's ``make check-views`` (the project checks of ``make signoff`` at commit
100a0f1) passed, because it compares each timing view with the flat block
under the same constraints, and every gap was within 1.1 ps. Its first
column, the flat block under the hand-off SDC of the functional mode, read
-6.72 ps of setup at SS for the command group (worst at ``desc_data[24]``),
while the sign-off command's slack check of the same run passed with
+34.1 ps at SS.

The port budgets count from a reference pin that ``at_mean_arrival`` picks
from the register clock arrivals known when the constraints are read. The
views stage and the read-back read the constraints before the extracted
parasitics, so the pin was picked on a clock tree without wires. The
sign-off command reads the parasitics first (``read_spef`` ahead of the SDC
in its timing script). The reference pins of R7's read-back are given in the
following table, as the late arrival of the rising edge with the parasitics
read.

======  =============================================================  ==========  =================
Corner  ``core_clk`` reference pin in R7's read-back                   Late (ps)   Register mean (ps)
======  =============================================================  ==========  =================
SS      ``u_xbar.g_pair[3].u_pair.posterior_read_q[10]``               402.4       351.6
TT      ``u_xbar.g_pair[1].u_pair.level_write_data_q[110]``            271.1       272.4
FF      ``g_decoder[0]...g_lane[26].u_lane.new_index_match_q``         223.8       230.2
======  =============================================================  ==========  =================

At SS the pin arrived 50.8 ps after the register mean, so every input budget
ended 50.8 ps later than the sign-off command's and every output budget began
that much later.

2  Change
=========

``flow/7_views.tcl`` and the ``flat`` and ``shift`` steps of
``scripts/view_timing.tcl`` now read the SPEF before the SDC, as the sign-off
command does. Nothing else changed.

3  Run
======

V3 is the views stage and ``make check-views check-views-faults`` at four
threads, with the scripts of the commit that made the change, on a copy of
R7's build folder (layout of commit 00d178c, built at 100a0f1). The layout
stages reported their inputs unchanged, and only the views stage ran again.
The views stage and the read-back took about three minutes together.

The three Liberty views came out byte-identical with R7's, so the views that
release 1.1 hands off do not depend on the order. The reference pins of V3
are given in the following table.

======  =============================================================  ==========
Corner  ``core_clk`` reference pin in V3                               Late (ps)
======  =============================================================  ==========
SS      ``u_soft_read.g_entry[2].u_entry.posterior[13]``               351.4
TT      ``u_xbar.g_master[0]...g_decoder.read_posterior_q[99]``        272.0
FF      ``u_xbar.select_level_data_q[0][122]``                         230.6
======  =============================================================  ==========

The sign-off command's own reference at SS in R7 was
``u_xbar.select_posterior_data_q[3][243]`` (its effective SDC). V3's pin is
another one; its arrival was read, the sign-off pin's was not.

4  Results
==========

The worst port slack of each group under the hand-off SDC on the flat block
(the column ``mode SDC`` of the read-back) is given in the following table
in ps, R7 against V3.

=========  =====  ================  ================  ================
Group      Check  SS, R7 / V3       TT, R7 / V3       FF, R7 / V3
=========  =====  ================  ================  ================
stream     setup  40.5 / 91.5       190.8 / 189.9     225.0 / 233.9
stream     hold   48.3 / 65.2       38.1 / 40.2       19.3 / 24.7
command    setup  -6.7 / 44.3       136.8 / 135.9     181.8 / 180.2
command    hold   20.4 / 32.8       18.1 / 20.3       4.9 / 10.3
ring       setup  4850.9 / 4851.2   5050.7 / 5051.2   5162.6 / 5163.1
ring       hold   40.1 / 39.9       21.9 / 21.6       14.0 / 13.5
scan       setup  117.5 / 105.1     188.1 / 186.1     224.2 / 244.4
scan       hold   51.1 / 42.3       28.0 / 27.6       15.1 / 14.7
=========  =====  ================  ================  ================

Every gap between a view and the flat block stayed within 1.1 ps, as in
R7, and the shift mode reads from 10.30 ps (FF) to 26.76 ps (SS) of hold.
``make check-views-faults`` still failed on each bad input: the LEF with a
pin moved and the M3 obstruction dropped, the pin table with two rows
swapped, and the fast view read as the slow one (1,212 ``FAIL`` lines).

The views session itself, which reads the constraints without driving cells
and so with ideal edges at the inputs, reads its worst hold from
``req_ready`` to ``u_pool_sched.req_valid_q``: -5.71 ps at TT and -6.58 ps at
FF (R7's order: -7.89 and -12.02 ps). With the ``BUFx2_ASAP7_75t_R`` drive of
the constraints, the command group's hold is +20.3 ps at TT and +10.3 ps at
FF (V3), and the sign-off command's worst hold in R7 is +11.6 ps. The margin
at ``req_ready`` still rests on the input drive, as for R3
(``views_first.rst``, section 7).

5  Not changed
==============

- The layout stages read the constraints before parasitics too: the tree
  stage reads them over the built tree before it estimates the placement
  parasitics, and the routing and ECO stages before their global-route or
  extracted parasitics.
  Their port repair therefore counts from a reference pin chosen on another
  tree than sign-off's. The layout was not rebuilt for this, since it would
  move every figure of release 1.1; it is listed as open in the README.
- The figures of release 1.0's read-back (V1, V2, R3) were made with the old
  order and were not made again.
