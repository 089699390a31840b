.. ============================================================================
.. signoff_seventh.rst : runs R16 to R18, scan enable and hand-off SDC
.. ============================================================================

==================================================================
Runs R16 to R18: scan enable timing, hand-off SDCs, release 1.5
==================================================================

1  Run R16: the shift mode with scan_en free
============================================

Release 1.4's shift mode held ``scan_en`` at 1 and its functional mode at
0, so no path started at ``scan_en`` in either sign-off mode and the tree
that drives 32,015 scan enables and 362 clock-gate test enables was never
timed. The shift mode now leaves ``scan_en`` free, and the common
constraints give it the tester's fifth of the period as for the scan
inputs. R16 is ``make final`` at commit eccb785 on a new machine, with
``build/`` linked to an empty folder under ``/var/cache`` and eight
threads, which took 15 minutes from synthesis. No layout stage reads the
shift constraints, and its closing stage read the same setup miss on the
router's timer as R14's (-12.5 ps). ``signoff run --only timing,crossings``
on it then gave::

    FAIL  crossings    9 of 10 items passed
          fail unlisted/shift: 3 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
          u_core_reset.u_sync.stage1_q (core_clk), ring_rst_n ... , u_core_reset.rst_q (core_clk) to ...
    FAIL  slack        33 of 36 items passed
          fail hold/shift/FF: -0.025135 ns (at least 0), scan_en to u_xbar.pair_level_data_q[1][79]$_DFF_P_/SE;
          3 of 100530 endpoints miss, by 0.07486 ns in all
    FAIL  sdc          20 of 21 items passed
          fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns ...)

The three scan enables that missed hold (by 4.0 ps at SS, 15.2 ps at TT
and 25.1 ps at FF) sit on the port's first buffer, 33 ps after the pin at
FF, while their clock comes 50 ps after the reference register's. The
layout's constraints have the functional period, so they set a false path
from ``scan_en``, and no stage had repaired its hold. The closing stage now
times the hold of ``scan_en``, keeps its setup out, and puts a buffer ahead
of every scan enable under 10 ps of hold until none is left. The router's
timer read these pins at -20.3 ps at FF against sign-off's -25.1 ps (the
sign-off command's own extraction adds the kit's via resistances), hence
the 10 ps margin. In the shift mode the scan flops' data inputs are timed
too, so the three reset synchronizers are seen there as in capture; each
has an entry for the shift mode with its reason. ``scan_en`` has an entry
for the tester's budget in the shift mode, as the scan inputs have.

2  Run R17
==========

R17 is ``make signoff`` in a clean clone of commit 2aeaebf, with ``build/``
linked to an empty folder under ``/var/cache``. The whole target took 70
minutes. The closing stage put two buffers ahead of the three scan
enables, in two rounds. Its synthesized netlist and final DEF equal, byte
for byte, those of R16's build folder once its closing stage had run again
with the same commit. The verdict::

    SIGNOFF PASS ldpc_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=247.16 period_ns=0.7092 setup_slack_ns=0.023586 hold_slack_ns=0.003097
             timed_endpoints=1.6971e+05 exceptions=9 excepted_endpoints=570 max_delays_ns=10.709 ...

Every project check passed, the new scan-enable check and the hand-off
read-back among them. The shift mode's figures, and the timing of
``scan_en`` in it, are given in the following table in ps (the slacks from
the sign-off command's reports, the arrivals from ``make scan-enable``,
counted from the ``scan_en`` pin).

================================  ============  ============  ============
Figure                            SS            TT            FF
================================  ============  ============  ============
Shift setup, worst path           4,591.1       4,886.3       5,050.2
Shift hold, worst path            +28.6         +14.4         +3.1
``scan_en`` setup, core clock     4,591.1       5,697.5       6,315.7
``scan_en`` hold                  +68.1 (1)     not read      +5.0
Latest scan enable                3,358.0       not read      1,640.9
Latest clock-gate test enable     1,711.8       not read      917.2
================================  ============  ============  ============

(1) From the project check on the router's timer, since sign-off lists the
hold of ``scan_en`` at SS among no worst paths. The worst hold of the shift
mode at each corner is that of the functional mode, on paths into pair 5's
posterior SRAM at FF. The timed endpoints rose from 137,332 to 169,709 and
the excepted endpoints from 236 to 570, since the shift mode now times the
data inputs and scan enables of the scan flops, and the crossing bound
covers them there. The exceptions fell from 10 to 9 with the case analysis
that went.

3  Hand-off SDCs
================

Release 1.4's hand-off SDC of each mode was the mode file with the common
file written in. Read alone, with the flow's ``clock_tree_built`` unset, it
left the clocks ideal and its clock-arrival procedure returned the bare
clock, so every budget counted from the clock edge, and it sourced that
procedure from the sign-off command's installation. Each mode now has a
file for each corner, written from its constraints on the extracted final
layout with the clocks propagated and each port budget a number against the
clock, from the reference register's early and late arrival. The read-back
reads each alone in a fresh session and compares every port's setup and
hold slack with those under the mode's constraints, less the common-path
credit that the timer gives each output under those constraints. The
result in R17::

    Hand-off SDC ldpc_pool_func_slow.sdc read alone at the slow corner, 639 ports
      setup largest gap -0.000 ps (scan_out[1]), largest common-path credit of the mode constraints 21.67 ps (scan_out[3])
      hold  largest gap -0.000 ps (ring_in_data[62]), largest common-path credit of the mode constraints 21.67 ps (scan_out[3])

At commit c7aa795 the timing views are read under the functional
hand-off SDC of their corner in place of a second copy of its rule for the
port delays, and their comparison with the flat block under the same file
gave the same table as R17's to 0.01 ps (``make check-views-faults`` on
R17's build). The largest gap at any corner and in either mode was 0.001 ps, and the
largest credit 24.65 ps (TT). On release 1.4's file for the functional
mode, the same read-back failed (``make check-views-faults``, run on R16's
build and again on R17's at commit c7aa795)::

    FAIL inline_func.sdc line 64 sources a file: source /opt/signoff/sdc.tcl
    (609 lines of FAIL setup of ...)

The hand-off files are written on the delivered SPEF, which carries no via
resistance. The sign-off command extracts its own parasitics with the kit's
via resistances, and its reference register arrives at 366.4 ps at SS
against the 362.6 ps that the hand-off file gives, so their port slacks
differ by a few ps. That difference was measured but is not part of the
read-back, since the read-back does not read sign-off's parasitics.

4  Run R18: release 1.5
=======================

R18 is ``signoff run -j 9 --release`` in the project folder at commit
8d20186, with ``build/`` linked to R17's build folder. The commits from
2aeaebf to 8d20186 change run records and documents only. It took 50
minutes::

    PASS  lock         3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS ldpc_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the design's own bench caught 27 of 30 mutants (90%,
survivors 10, 12 and 21 as before) and 20 of 20 in control logic, and
covered 99.7% of lines and 97.5% of branches. ``tools/README.rst`` gained
two rows of its table of steps while R18 ran.

5  Not run
==========

DRC read its default draw of 219 windows only, in R17 and R18 alike.
Run CI3, ``.ci/run`` from a clean clone of commit 339edd9 with an empty
HOME and alone on the machine, passed in 1,052 s. ``make check-views-faults``
is not among the targets of ``make signoff``, so it ran by hand on R16's
and R17's builds.
