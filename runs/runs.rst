====
Runs
====

1 Table
=======

Each row is one run that decided something. Slack is at the slow corner with
the typical-only SRAM views derated by 10%, so it is an estimate. Layout
figures are the router's own timing with estimated parasitics, not sign-off.

=====  =======  ================================  ==========  ========  ==========  =========  ========  =====  =================  ===============
Run    Commit   What                              Stage       WNS (ps)  TNS (ns)    Hold (ps)  Overflow  DRC    Design area (um2)  Cell area (um2)
=====  =======  ================================  ==========  ========  ==========  =========  ========  =====  =================  ===============
S1     (none)   four decoders, first synthesis    synthesis   -4 est.   not read    not run    n/a       n/a    65,752             n/a
S2     8a1e723  two decoders                      synthesis   +4 est.   not read    not run    n/a       n/a    54,966             n/a
L1     5c5d8a6  full flow from make               placement   -381      -122.5      not run    n/a       n/a    59,982             n/a
L1     5c5d8a6  full flow from make               clock tree  -198      -20.9       +1.3       n/a       n/a    not read           n/a
L1     5c5d8a6  full flow from make               route       -182      -48.0       +0.9       2 (GR)    0      not read           n/a
B1     b5c9305  sign-off lock, design, bench,     RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                mutants
SC1    43c0aca  scan trace and shift, layout of   finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
                L1
B2     6deded0  bench, coverage, mutants and      RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                the four-state reset run
L2     0aa776d  placement repair, port buffers,   placement   -74       -0.17       not run    n/a       n/a    not read           n/a
                RTL of L1
L2     0aa776d  (same run)                        clock tree  -98       -0.63       +6         n/a       n/a    not read           n/a
L2     0aa776d  (same run)                        route       -48       -0.43       +6         11 (GR)   0      not read           n/a
L3     4908fde  RTL timing changes (frozen RTL)   placement   -64       -0.17       not run    n/a       n/a    not read           n/a
L3     4908fde  (same run)                        clock tree  -77       -0.10       +15        n/a       n/a    not read           n/a
L3     4908fde  (same run)                        route       stopped   n/a         n/a        54 (GR)   n/a    n/a                n/a
L4     a51d385  M3 at full capacity, tree skew    placement   +15       0           not run    n/a       n/a    62,047             n/a
                bounded
L4     a51d385  (same run)                        clock tree  +1        0           +15        n/a       n/a    63,606             n/a
L4     a51d385  (same run)                        route       +27       0           +15        1 (GR)    0      not read           n/a
B4     4908fde  bench, coverage, mutants on the   RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                frozen RTL
R1     e0caaf5  make signoff, no ECO (stopped)    finish      pass      not read    pass       not read  n/a    not read           not read
R2     aadc23a  make signoff with the ECO stage   ECO         +16.7     0           +1.3       not read  12     not read           23,785
B5     d39893a  workload busy share, bench only   RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
B6     33b792a  bench, coverage, mutants; the     RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                three survivors reproduced
B7     e0fc337  B6 again, mutant equivalence      RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                runs added
V1     33b792a  hand-off views and read-back      finish      +32 view  n/a         +2 view    n/a       n/a    n/a                n/a
A1     33b792a  hold buffers by endpoint class    finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
A2     33b792a  register check, no retimed entry  finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
A3     33b792a  register check, packed arrays     finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
C1     33b792a  tree of R2's flow (LVT)           clock tree  +0.6      0           +15.0      n/a       n/a    63,606             n/a
C2     33b792a  LVT, 20 registers a leaf          clock tree  -3.2      -0.006      +4.2       n/a       n/a    63,381             n/a
C3     33b792a  SLVT, 20 registers a leaf         clock tree  +14.4     0           +14.9      n/a       n/a    63,124             n/a
C4     33b792a  SLVT, 10 registers a leaf         clock tree  +18.6     0           +14.9      n/a       n/a    63,589             n/a
L5     6af55ed  M8 straps 0.60 um, SLVT tree      clock tree  +22.6     0           +15.0      n/a       n/a    63,741             n/a
L5     6af55ed  (same run)                        route       +30.3     0           +15.0      1 (GR)    0      not read           n/a
T5     6af55ed  sign-off slack, electrical,       finish      +38.4     0           +9.8       n/a       n/a    n/a                n/a
                clocks on L5
D1     6af55ed  DRC alone, seed 12                finish      n/a       n/a         n/a        n/a       0      n/a                n/a
D2     6af55ed  DRC alone, seed 13                finish      n/a       n/a         n/a        n/a       0      n/a                n/a
D3     6af55ed  DRC alone, seed 14                finish      n/a       n/a         n/a        n/a       0      n/a                n/a
R3     2fa0816  make signoff, clean checkout      ECO         +38.4     0           +9.8       1 (GR)    0      not read           23,232
R4     2fa0816  release bars on R3's layout       ECO         +38.4     0           +9.8       n/a       0      n/a                23,232
V2     a807255  views stage and read-back on a    finish      +32 view  n/a         +2 view    n/a       n/a    n/a                n/a
                copy of R3's layout
K1     2fa0816  cells of R3's layout by kind      finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
G1     da98c69  no fence, placement of R3 again   placement   +26.1     0           not run    0 (GR)    n/a    62,014             n/a
G2     da98c69  fences for both decoders (trial)  placement   +20.3     0           not run    6 (GR)    n/a    62,314             n/a
G3     da98c69  fence for decoder 0 (trial)       placement   -22.7     -0.026      not run    17 (GR)   n/a    61,993             n/a
P1     2fa0816  IR drop trace on R3's layout      finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
P2     9823892  rails into the halos, own rows    clock tree  +3.5      0           +15.0      n/a       n/a    not read           n/a
P2     9823892  (same run)                        route       +26.5     0           +14.5      2 (GR)    0      not read           n/a
P3     3fcd5b8  rails into the halos, long rows   clock tree  -88.4     -2.72       +3.2       n/a       n/a    not read           n/a
P3     3fcd5b8  (same run)                        route       +17.0     0           +15.0      2 (GR)    0      not read           n/a
P3     3fcd5b8  (same run)                        ECO         stopped   n/a         n/a        n/a       5      n/a                n/a
SC2    53ed4cc  chains by clock latency, R3's     clock tree  +29.7     0           +15.0      n/a       n/a    63,073             n/a
                placement
C5     53ed4cc  tree skew bound 30 ps (trial)     clock tree  not read  n/a         n/a        n/a       n/a    n/a                n/a
C6     53ed4cc  builder's tree repair (trial)     clock tree  not read  n/a         n/a        n/a       n/a    n/a                n/a
C7     53ed4cc  tree without timing (trial)       clock tree  not read  n/a         n/a        n/a       n/a    n/a                n/a
C8     53ed4cc  as C7, 12 um leaves (trial)       clock tree  not read  n/a         n/a        n/a       n/a    n/a                n/a
C9     53ed4cc  BUFx4 at leaves only (trial)      clock tree  not read  n/a         n/a        n/a       n/a    n/a                n/a
C10    9904164  late branches one size larger     clock tree  not read  n/a         n/a        n/a       n/a    n/a                n/a
C11    53ed4cc  tree cells to wire middles        clock tree  not read  n/a         n/a        n/a       n/a    n/a                n/a
C12    53ed4cc  leaves to sink middles (trial)    clock tree  not read  n/a         n/a        n/a       n/a    n/a                n/a
L6     53ed4cc  whole flow, chains by latency     clock tree  +29.7     0           +15.0      n/a       n/a    63,073             n/a
L6     53ed4cc  (same run)                        route       +42.3     0           +15.0      1 (GR)    0      not read           n/a
L7     53ed4cc  spine down each pair channel      placement   +25.4     0           not run    n/a       n/a    62,139             n/a
L7     53ed4cc  (same run)                        clock tree  +10.7     0           +15.0      n/a       n/a    63,338             n/a
L8     53ed4cc  setup repair after the tree on    clock tree  -173.7    -4.34       +10.3      n/a       n/a    62,708             n/a
                failing paths alone
L8     53ed4cc  (same run)                        route       -23.8     -0.46       +10.5      0 (GR)    n/a    not read           n/a
L9     9904164  P2's grid, delay cells for hold   clock tree  -0.2      -0.0002     +15.0      n/a       n/a    63,082             n/a
L9     9904164  (same run)                        ECO         stopped   n/a         n/a        1 (GR)    247    n/a                n/a
L10    9904164  P2's grid                         clock tree  +4.1      0           +15.0      n/a       n/a    63,132             n/a
L10    9904164  (same run)                        ECO         stopped   n/a         n/a        2 (GR)    96     n/a                n/a
L11    9904164  P2's grid, spine opened before    clock tree  +38.4     0           +15.0      n/a       n/a    63,268             n/a
                the tree
L12    9904164  whole flow, late branches         route       +24.2     0           +15.0      1 (GR)    0      not read           n/a
R5     3c12493  make signoff, clean checkout      finish      +8.1      0           -10.0      1 (GR)    n/a    not read           22,120
                (stopped after two misses)
E1     22cc6bd  ECO mends on a copy of R5's       ECO         +4.9      0           +2.7       n/a       0      n/a                n/a
                routed database
R6     22cc6bd  make signoff, clean checkout      finish      +4.9      0           +2.7       1 (GR)    0      not read           22,121
                (scan check failed on 6 chains)
R7     100a0f1  make signoff, clean checkout      finish      +34.1     0           +11.6      1 (GR)    0      not read           22,168
R8     9cb6919  release bars on R7's layout       finish      +34.1     0           +11.6      n/a       0      n/a                22,168
D4     9cb6919  DRC alone, seed 21, R7's layout   finish      n/a       n/a         n/a        n/a       0      n/a                n/a
D5     9cb6919  DRC alone, seed 22, R7's layout   finish      n/a       n/a         n/a        n/a       0      n/a                n/a
D6     9cb6919  DRC alone, seed 23, R7's layout   finish      n/a       n/a         n/a        n/a       0      n/a                n/a
V3     1fe849a  views read-back of R7's layout,   finish      +44 view  n/a         +11 view   n/a       n/a    n/a                n/a
                parasitics read first
K2     f772a58  cells of R7's layout by kind      finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
P1     533cae6  patched synthesis, clear ahead    synthesis   +0 est.   not read    n/a        n/a       n/a    56,697             n/a
                of the adder (855-cell cone)
P2     b729476  patched synthesis, clear after    synthesis   +3 est.   not read    n/a        n/a       n/a    56,632             n/a
                the adder (721-cell cone)
E2     (none)   ECO stage, extracted parasitics   ECO         -64.7     -1.8        n/a        n/a       n/a    n/a                n/a
                (stopped, a start cell moved)
E3     (none)   ECO stage, extracted parasitics   ECO         -118.6    -3.5        n/a        n/a       0      n/a                n/a
E4     (none)   ECO stage, estimates, start       ECO         +18.6     0           +11.6      n/a       n/a    n/a                n/a
                nets free (8 cells moved)
E5     8766d3f  ECO stage, estimates, start       ECO         -4.5 (1)  not read    +11.6      n/a       0      n/a                n/a
                cells and nets held
T4     37af4a3  sign-off checks on E5 without     finish      +34.1     0           +11.9      n/a       0      n/a                22,180
                the bench (four --only runs)
Q1     37af4a3  equivalence of E5's netlist       finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
                with the patched RTL
B6     759c881  ECO design and bench              RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
B7     759c881  ECO coverage with the clear run   RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
M1     e7e1866  base mutants with the gate bench  RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
M2     759c881  ECO mutants                       RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
C1     0cd3304  clear run in the simulator, and   RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                on the unpatched RTL
R9     ab0a627  make signoff, clean checkout,     finish      +34.1     0           +11.9      1 (GR)    0      not read           22,180
                ECO and base configurations
R10    81ee558  release bars on R9's ECO layout   finish      pass      not read    pass       n/a       not    n/a                n/a
                (did not end, DRC unfinished)                                                            ended
K3     63110eb  cells of R9's ECO layout by kind  finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
U1     259a086  register-file clear bench, and    RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                copies that lose an event
R11    154a66d  release bars on R9's ECO layout   finish      +34.1     0           +11.9      n/a       0      n/a                22,180
CI1    8aac187  .ci/run, clean clone, empty       finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
                HOME; final DEFs against R9's
F1     3f9ac1c  RTL of 34b50aa against 154a66d    RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                with its patch, whole block
F2     3f9ac1c  RTL of ceb66c6 against 34b50aa,   RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                whole block
F3     3f9ac1c  register file without clears      RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                against 34b50aa (bad input)
N1     3f9ac1c  clear run on release 1.2's        finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
                final netlist
N2     3f9ac1c  clear run on release 1.1's        finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
                final netlist (bad input)
B8     ceb66c6  base bench, coverage, mutants     RTL         n/a       n/a         n/a        n/a       n/a    n/a                n/a
                with the clear run
C13    a0e6d2c  clock trials C13 to C21 of the    clock tree  n/a       n/a         n/a        n/a       n/a    n/a                n/a
to     to       designed structure (tree stage,
C21    1b2aa77  clock_first.rst)
L13    a0e6d2c  C17's structure, whole layout     clock tree  stopped   n/a         n/a        n/a       n/a    n/a                n/a
L14    a0e6d2c  C20's structure, routed           finish      not read  not read    not read   0 (GR)    0      not read           not read
L15    a0e6d2c  L14 balanced on extraction        finish      not read  not read    not read   n/a       0      not read           not read
L16    1b2aa77  C21's structure, routed balance   finish      -1.9      not read    not read   0 (GR)    0      not read           not read
                (sign-off slack check)
L17    1b2aa77  clock-stage pads 40 ps short      finish      not read  not read    not read   0 (GR)    0      not read           not read
L18    1b2aa77  L17 routed, pads without trims    finish      not read  not read    not read   n/a       0      not read           not read
L19    1b2aa77  release layout of 1.3             finish      +24.1     not read    +14.9      0 (GR)    0      not read           not read
R12    1b2aa77  make signoff, clean checkout      finish      +15.5     0           +6.5       0 (GR)    0      not read           22,660
Q2     ef97e8e  make equiv in two proofs on       finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
                R12's layout
K4     1b2aa77  cells of R12's layout by kind     finish      n/a       n/a         n/a        n/a       n/a    n/a                n/a
D7     1b2aa77  DRC alone, seed 31 (L19's GDS)    finish      n/a       n/a         n/a        n/a       0      n/a                n/a
D8     1b2aa77  DRC alone, seed 32 (L19's GDS)    finish      n/a       n/a         n/a        n/a       0      n/a                n/a
D9     8f43602  DRC alone, seed 33                finish      n/a       n/a         n/a        n/a       0      n/a                n/a
R13    ef97e8e  release bars on R12's layout      finish      +15.5     0           +6.5       n/a       0       n/a                22,660
RB1    ef97e8e  release 1.3 built again from a    finish      n/a       n/a         n/a        0 (GR)    0      n/a                n/a
                clean clone, R12's layout
X1     (none)   spine, planned balanced tree      clock tree  not read  not read    not read   n/a       n/a    not read           n/a
X2     (none)   spine, shortest-way tree, 120 um  clock tree  not read  not read    not read   n/a       n/a    not read           n/a
X3     (none)   shortest-way tree, 120 um         clock tree  not read  not read    not read   n/a       n/a    not read           n/a
X5     (none)   trunk to M8 (outside the layer    finish      -38.1     not read    -0.5       0 (GR)    0      not read           not read
                rule), shortest-way tree
X6     (none)   trunk to M8, spine                6_eco       not read  not read    not read   0 (GR)    0      not read           n/a
X7a    (none)   trunk on M7 and M8, taps split    6_eco       not read  not read    not read   0 (GR)    0      not read           n/a
X7b    (none)   X7a with BUFx6f leaves            route       not read  not read    not read   0 (GR)    2      not read           n/a
X8     (none)   trunk on M7 and M8, spine         clock tree  not read  not read    not read   n/a       n/a    not read           n/a
X9     8ff355b  spine and shortest-way tree,      finish      +18.9     0           +3.1       0 (GR)    0      not read           not read
                M6 and M7, 150 um, taps split
X10    8ff355b  X9 without the spine              finish      +5.7      not read    -0.3       0 (GR)    0      not read           not read
X11    (none)   closing stage on X9, 14 ps hold   6_close     not read  not read    not read   n/a       0      n/a                n/a
                margin
X12    (none)   X11 without the shift links       6_close     not read  not read    not read   n/a       0      n/a                n/a
X13    (none)   X9 without nodes beside parents   clock tree  not read  not read    not read   n/a       n/a    not read           n/a
R14    84d3133  make signoff, clean checkout      finish      +23.6     0           +3.1       0 (GR)    0      not read           22,248
R15    a9d029c  release bars on R14's layout      finish      +23.6     0           +3.1       n/a       0      n/a                22,248
D10    84d3133  DRC alone, seed 31                finish      n/a       n/a         n/a        n/a       0      n/a                n/a
D11    84d3133  DRC alone, seed 32                finish      n/a       n/a         n/a        n/a       0      n/a                n/a
D12    84d3133  DRC alone, seed 33                finish      n/a       n/a         n/a        n/a       0      n/a                n/a
CI2    f31b29e  .ci/run, clean clone, empty       route       n/a       n/a         n/a        n/a       n/a    n/a                n/a
                HOME, 711 s
R16    eccb785  layout rebuilt, shift mode with   finish      +23.6     0           -25.1      0 (GR)    n/a    not read           22,248
                scan_en free (timing, crossings)
R17    2aeaebf  make signoff, clean checkout      finish      +23.6     0           +3.1       0 (GR)    0      not read           22,248
R18    8d20186  release bars on R17's layout      finish      +23.6     0           +3.1       n/a       0      n/a                22,248
CI3    339edd9  .ci/run, clean clone, empty       route       n/a       n/a         n/a        n/a       n/a    n/a                n/a
                HOME, 1,052 s
=====  =======  ================================  ==========  ========  ==========  =========  ========  =====  =================  ===============

The two area columns hold different quantities. Design area is the area of
the standard cells and the SRAM macros together, as synthesis (S1 and S2) or
the router's placement and clock-tree stages report it. Cell area is the
standard-cell area of the finished layout without the macros, as the
sign-off command gives it among the figures of its report. A run that had no
such figure gives n/a, and one whose figure was not taken from its reports
gives not read.

E2 to E4 ran the ECO stage before it was committed. (1) E5's worst path
lies outside the change, at ``u_soft_read.merge_sum[116]``, on placement
estimates of nets that keep their routing; sign-off passes it (T4).

2 Records
=========

- ``clock_second.rst``: X1 to X13, the clock structure of release 1.4.
- ``signoff_seventh.rst``: R16 to R18, the shift mode's timing of
  ``scan_en``, the hand-off SDCs and the release of 1.5.
- ``signoff_sixth.rst``: RB1, R14, R15, D10 to D12 and CI2, the sign-off
  and release of 1.4.

- ``synth_sizing.rst``: S1 and S2, the choice of two decoders.
- ``layout_first.rst``: L1, the first layout at full size.
- ``bench_first.rst``: B1, the first sign-off run of the bench and mutants.
- ``scan_first.rst``: SC1, the first scan trace and shift simulation of the
  16 chains.
- ``bench_second.rst``: B2, coverage, the mutant survivors of B1 and the
  four-state reset run, and B4 on the frozen RTL.
- ``layout_second.rst``: L2 to L4, repair at placement, the RTL timing
  changes and the layouts that closed timing.
- ``signoff_first.rst``: R1 and R2, the whole sign-off runs.
- ``bench_third.rst``: B5, the decoder busy share, and B6 and B7, the mutant
  survivors and their equivalence runs.
- ``views_first.rst``: V1, the hand-off views and their read-back, and V2,
  the hold at ``req_ready`` by session.
- ``analysis_first.rst``: A1 to A3, hold buffers by endpoint class and the
  crossbar pair registers in the register check.
- ``layout_third.rst``: C1 to C4, L5, T5 and D1 to D3, the macro grids' M6
  width and the clock tree.
- ``signoff_second.rst``: R3, the whole sign-off run of the final layout,
  and R4, the release run of release 1.0.
- ``cells_r3.rst``: K1, the cells of R3's layout by kind and by stage.
- ``decoder_trial.rst``: G1 to G3, the decoder clusters and the fence trials
  at placement.
- ``ir_trace.rst``: P1, the trace of the static IR drop of R3 to the rail
  ends at the macro halos, and P2 and P3, the layouts with the rails carried
  into the halos.
- ``layout_fourth.rst``: SC2, C5 to C12 and L6 to L12, the scan chains
  stitched by clock latency, the tree trials and the grid of P2 in whole
  layouts.
- ``signoff_third.rst``: R5, the first whole sign-off run of release 1.1,
  its two misses and their mend in the ECO stage (E1), R6 and R7, the
  release run R8, the DRC draws D4 to D6 on R7's layout and K2, the cells
  of R7's layout by kind against R3's.
- ``views_second.rst``: V3, the views read-back of R7's layout with the
  parasitics read before the constraints.
- ``eco_first.rst``: P1 and P2, the patched synthesis and its cone, E2 to
  E5, the ECO stage, T4 and Q1, its sign-off checks and equivalence, and
  B6, B7, M1, M2, C1 and U1, the clear run, the register-file clear bench,
  coverage and mutants.
- ``signoff_fourth.rst``: R9, R10 and R11, the sign-off and release of 1.2, and
  K3, the cells of the ECO's layout by kind.
- ``fold_first.rst``: F1 to F3, the equivalence of the fold and of the
  packed crossbar stages, N1 and N2, the clear run on release 1.2's and
  1.1's final netlists, and B8, coverage and mutants on the base
  configuration with the clear run.
- ``clock_first.rst``: C13 to C21 and L13 to L19, the designed core clock
  structure from its trials to the release layout.
- ``signoff_fifth.rst``: R12 and R13, the sign-off and release of 1.3, Q2,
  the equivalence of its layout in two proofs, K4, its cells by kind, and
  the DRC draws D7 to D9.
- ``signoff.csv``: the figures of the last whole run (R12), written by the
  sign-off command's ``--record``. Its ``ldpc_pool_eco`` rows are R9's,
  left by the command from release 1.2's configuration.

3 Sign-off runs
===============

T1 is ``signoff run signoff/ldpc_pool.toml --only slack,electrical,clocks`` on
the layout of L1 finished at commit 2e6563c, whose only change to the flow
is the finishing stage's SDC copy, with extracted parasitics at every corner.
Its clocks check had not reported when these figures were taken.

::

    FAIL  electrical   6 of 13 items passed, 778 s
          fail slew/func/SS: 1239 pins over; worst u_regfile.events_q[2]$_SDFF_PP0_/SE 0.9298 ns (at most 0.32)
          fail port_buffers: 29 ports meet logic with no buffer or pad between: core_rst_n, cpl_valid, dec_tready, rd_tready, rd_tvalid and 24 more
    OPEN  slack        34 of 36 items passed, 780 s
          fail setup/func/SS: -0.16526 ns (at least 0), g_decoder[1].g_used.u_decoder.u_messages.u_macro/rd_out[175] to
               g_decoder[1].g_used.u_decoder.g_lane[21].u_lane.posterior_q[6]$_DFF_P_/D; 839 of 61053 endpoints miss, by 20.63 ns in all
          fail setup/func/TT: -0.039578 ns (at least 0), req_ready to u_pool_sched.pool_empty$_SDFF_PP1_/D; 2 of 61053 endpoints miss

Hold passes in both modes at every corner, and shift-mode setup passes. The
worst setup path at SS starts at a message macro, whose typical-only view is
derated by 10%, so its figure is an estimate. The slew misses are on the
scan-enable tree, which the layout buffers for fanout but not for slew at its
leaves.

T2 is the same command on the finished layout of L2. Setup missed by 46 ps at
SS on 11 endpoints (``req_ready`` to the scheduler), hold by 6.5 ps at FF on
five scan inputs, slew by 7 ps on one repeater, and the port-register skew
by 7 ps on one register (42.4 ps against 35.5 ps). The port buffers and the
clock-pin slew passed. Its clocks check took 1,650 s.

T3 is ``--only slack,electrical`` on the finished layout of L4::

    FAIL  electrical   7 of 13 items passed, 1198 s
          fail slew/func/SS: 6 pins over; worst _128469_/Y 0.3445 ns (at most 0.32), rebuffer9247/A 0.3432 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst rebuffer3845/A 0.3268 ns (at most 0.32)
          fail slew/func/FF: 3 pins over; worst rebuffer3845/A 0.3335 ns (at most 0.32), rebuffer9853/A 0.3247 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1202 s
    figures: period_ns=0.7092 setup_slack_ns=0.030392 hold_slack_ns=0.004406

Setup and hold pass in both modes at every corner, with the SRAM paths
estimated from their typical-only views. The slew misses led to the ECO stage
of commit b70ceea.

T4 is ``--only slack,electrical`` on the layout of L4 after the ECO stage of
commit b70ceea (294 slew buffers, 803 hold buffers, 2,217 nets rerouted, no
router violation), finished in the working build folder. A first try of the
stage from the working tree, with the routing stage's 15 ps hold margin, had
added 4,941 hold buffers for ends that T3 passed, so the stage repairs only
what misses::

    PASS  electrical   13 of 13 items passed, 906 s
    PASS  slack        36 of 36 items passed, 909 s
    figures: period_ns=0.7092 setup_slack_ns=0.016722 hold_slack_ns=0.001257

R1 and R2 are whole ``make signoff`` runs from clean clones, recorded in
``signoff_first.rst``.
