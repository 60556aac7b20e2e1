Closure: timing as sign-off reads it, hold at its cause, the soft row's opening
===============================================================================

The layout signed off in run S3 (flow at 9abe9fe) passed with +0.085 ns of
setup, 7,506 hold buffers and 1,063 tracks of global-route overflow. The flow
reached those numbers through margins of 0.3 ns (setup) and 0.2 ns (hold) on
estimates made at the nominal RC, while sign-off times slow on capacitance
x1.12 and fast on x0.88. This record follows each class to its cause. The RTL
did not change. The layouts named here were built in ``build/`` folders of
their own from the commits given, at 8 threads.

Timing in the flow as sign-off times it
---------------------------------------

Sign-off extracts one nominal set of parasitics with the platform's rules and
scales every capacitance by 1.12 for slow and 0.88 for fast, with the vias at
the technology LEF's resistance (20 ohm a cut on Via1 to Via4). The flow's
estimates took the platform's wire values at every corner, and its vias at
2 ohm. ``flow/setup.tcl`` now gives each corner the platform's wire and layer
values with the capacitance scaled as sign-off scales it, and the LEF's via
resistance, through ``set_layer_rc -corner`` and ``set_wire_rc -corner``.
The gate and the new ECO stage read extracted parasitics scaled the same way.

================================ ============================= ============================= =============================
Reading                          S3 layout (flow at 9abe9fe)   closure layout (``flow_c``)   S4 layout (a542a53)
================================ ============================= ============================= =============================
tree stage, estimated            setup +0.52, hold +0.20       setup +0.49, hold +0.05       setup +0.44, hold +0.05
global route, estimated          setup -1.05, hold -0.03       setup -0.96, hold -0.09       setup -0.52, hold -0.28
flow, extracted and scaled       setup +0.027, hold +0.026     setup +0.132, hold +0.055     setup +0.457, hold +0.028
sign-off, same layout            setup +0.085, hold +0.035     setup +0.142, hold +0.050     setup +0.456, hold +0.047
flow less sign-off               -0.058 and -0.009 ns          -0.010 and +0.005 ns          +0.001 and -0.019 ns
================================ ============================= ============================= =============================

Setup is at the slow corner and hold at the fast corner, in ns. The flow
times its own constraints, with ``scan_en`` free, so its hold includes the
scan hops that sign-off times in ``shift``. The sign-off reading of the
closure layout is ``signoff run --only slack -D layout=build/flow_c``; the
S3 reading is run S3.

On the closure layout we also compared, endpoint by endpoint, the
placement-stage estimate with the extracted reading, on the 3,000 worst setup
and hold endpoints of each. For hold, the 1,000 worst endpoints by estimate
read at most 0.060 ns worse once extracted, and 0.041 ns at the first
percentile. This sets the tree stage's hold margin at 0.05 ns, and the ECO
repairs what is left. For setup the same endpoints read up to 0.63 ns worse
(0.41 at the first percentile, median 0.03 better), because the worst
extracted paths are not the worst estimated ones. A tree-stage margin large
enough for that would pad the whole design, so the tree stage keeps 0.15 ns
and the ECO repairs setup on the extracted wires.

Hold buffers
------------

The S3 tree stage reported 9,694 endpoints under its 0.2 ns hold margin and
inserted 7,506 buffers. We took those buffers out of the S3 tree database
again and timed it at the fast corner with the flow's constraints.
9,599 endpoints were under 0.2 ns:

=================== ===== ========= =========== =========== =========== =====
endpoint            < 0   0 to 0.05 0.05 to 0.1 0.1 to 0.15 0.15 to 0.2 all
=================== ===== ========= =========== =========== =========== =====
scan input (SCD)    0     21        221         994         5,819       7,055
data input (D)      49    10        6           104         2,105       2,274
memory data (A_DIN) 53    28        35          29          26          171
output ports        0     0         7           39          53          99
=================== ===== ========= =========== =========== =========== =====

Slack in ns, at the fast corner on placement estimates. Scan hops are paths
of ``shift`` and the rest of ``func``. Of the 7,055 scan hops, 5,143 launch
and capture in the same unit and 2,054 share a leaf buffer of the tree. The
largest groups are the demappers (pass 1 lane 0 with 1,062, pass 1 lane 1
774, pass 2 with 741 and 688), the regenerators (605 and 525) and the LLR FIFO
(525). Among the data inputs the pairs are almost all inside one unit:
``u_demap_pass1_lane0`` 563, the other three demappers about 290 each, the
regenerators about 100 each.

So the suspected cause holds. Every scan hop met hold without a buffer,
with a least slack of +0.03 ns, and almost every one got one because the
margin was 0.2 ns. Only 102 endpoints failed at zero margin, 53 of them on the
LLR memories' data inputs. Ordering the chains by clock leaf after the tree
would not have changed this, since no hop fails, so the chains keep their
placement order. The fix is the corner RC above, a tree-stage hold margin of
0.05 ns from the measured spread, and hold repair at 0.02 ns on the routed,
extracted database in the ECO stage.

================================ ====================== ====================== ======================
Figure                           S3 (flow at 9abe9fe)   closure (``flow_c``)   S4 (a542a53)
================================ ====================== ====================== ======================
hold buffers, tree stage         7,506                  128                    181
hold buffers, ECO                --                     107                    107
placed cells                     132,953                126,108                126,996
logic                            81,515                 82,253                 81,263
flops                            13,303                 13,303                 13,303
tie cells                        12,804                 12,804                 12,804
clock gates                      23                     23                     23
clock tree buffers               3,236                  3,106                  3,106
repair buffers                   14,566                 14,384                 16,209
cell and memory area             2.592 mm2, 70.9%       2.538 mm2, 69.4%       2.538 mm2, 69.4%
power at the workload            186 mW                 --                     183 mW
setup WNS / TNS, slow, sign-off  +0.085 / 0 ns          +0.142 / 0 ns          +0.456 / 0 ns
hold, ``func`` slow/typ/fast     0.105 / 0.068 / 0.035  0.204 / 0.110 / 0.050  0.149 / 0.088 / 0.047
hold, ``shift`` slow/typ/fast    0.333 / 0.185 / 0.098  0.204 / 0.110 / 0.050  0.206 / 0.113 / 0.047
================================ ====================== ====================== ======================

Cell counts come from the final stage's report (``reports/6_final_cells.rpt``,
written by ``flow/cell_report.tcl``; for S3 the same script was run on its
final database). Area is cells and memories without fill over the 3.655 mm2
core. The ``flow_c`` layout had the ECO at a setup margin of 0.02 ns. S4 is
the signed-off layout, with the ECO at 0.6 ns and the memory clocks tapped as
described below (run S4 in `signoff <signoff.rst>`_). Its tree stage found 203
hold endpoints under the 0.05 ns margin and the ECO 19 on the extracted
wires. Power was not measured on ``flow_c``.

Setup
-----

After the hold change, the 20 worst setup endpoints at the slow corner in
``func`` (flow constraints, extracted wires, closure layout) were all inside
one unit:

========================================== ========= ==============
start and end                              endpoints worst (ns)
========================================== ========= ==============
``u_regen_lane0`` to ``u_regen_lane0``     18        +0.132
``u_demap_pass2_lane0`` to the same        2         +0.252
========================================== ========= ==============

The regenerator paths run from ``lin_i_1`` to the cubic term's
``k3_lin_low_2`` and ``k3_lin_high_2``, and from ``y_q_pipe`` to ``out_z_q``;
the demapper path from ``s2_v`` to ``s3_v_cross``. They are arithmetic depth,
not wires or the memory clock::

    Startpoint: u_regen_lane0.lin_i_1[1][3]$_DFF_P_
    Endpoint: u_regen_lane0.k3_lin_low_2[1][15]$_DFF_P_
       1.906 ^ u_regen_lane0.lin_i_1[1][3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.401    2.307 v u_regen_lane0.lin_i_1[1][3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.303    2.611 ^ rebuffer167948/Y (sg13g2_inv_4)
       0.285    2.896 v rebuffer167949/Y (sg13g2_inv_4)
       ... 24 more gates ...
       0.206    7.375 v _164602_/Y (sg13g2_xnor2_1)
      -0.364    7.507   library setup time
                0.132   slack (MET)

The path has 28 gates after the flop, among them three inverter pairs that
repair put in for fanout, and it is launched 0.21 ns after
its capture flop is clocked, both flops behind the pass-2 clock gate. The
placement is compact (the unit's flops and gates sit together in the pass-2
band), so we repaired it where the wires are known: the ECO stage repairs
setup on the extracted wires with a target margin. On the same routed
database the target gave:

============== ============== ======================== ===============
ECO setup aim  worst setup    cells added or changed   router DRC
============== ============== ======================== ===============
0.02 ns        +0.132 ns      107 added, 50 changed    0
0.15 ns        +0.168 ns      107 added, 52 changed    0
0.3 ns         +0.354 ns      107 added, 60 changed    0
0.6 ns         +0.524 ns      107 added, 105 changed   0
============== ============== ======================== ===============

The 107 added cells are the ECO's hold buffers. The flow keeps 0.6 ns, a tenth
of the period.

Memory clock lead
-----------------

Once ``make check-insertion`` read the routed wires, it failed on the layout
of commit 6b4b012: four memories had capture flops more than 0.7 ns behind
their clock, which the memory inputs cannot afford::

    FAIL  memory lead u_soft_buf.g_bank[1]...: clock at 1.232 ns, 32 capture flops 0.630 to 0.812 ns behind (mean 0.676 ns), allowed 0.3 to 0.7 ns
    FAIL  memory lead u_sample_buf.g_bank[2]...: clock at 1.269 ns, 48 capture flops 0.582 to 0.741 ns behind (mean 0.630 ns), allowed 0.3 to 0.7 ns

The tree stage tapped each memory 0.5 ns ahead of the mean arrival of all
registers. The capture flops sit at the far end of their leaves, about 0.1 ns
later than that mean on the estimate, so every memory led its own flops by
more than planned. ``flow/memory_clock.tcl`` now aims each memory at its own
capture flops. We first took the 0.13 ns by which the routed leads exceeded
the estimated ones as an estimation error and aimed 0.37 ns ahead, which left
two sample banks under 0.3 ns: the estimate was right, and the excess had come
from the capture flops alone. The tree gives taps in steps of 0.04 to 0.08 ns,
so an aim of 0.5 ns ahead of the middle of the capture flops still left one
flop of T1 at 0.707 ns. An aim of 0.45 ns put every flop inside the range:

=============== ======================= ======================= =======================
Memory          mean of all registers,  own capture flops,      own capture flops,
                0.5 ns (6b4b012)        0.5 ns                  0.45 ns (bd9a623)
=============== ======================= ======================= =======================
L0              0.541 to 0.704          0.486 to 0.551          0.338 to 0.576
L1              0.674 to 0.708          0.527 to 0.546          0.357 to 0.427
S0              0.520 to 0.614          0.405 to 0.486          0.405 to 0.484
S1              0.477 to 0.585          0.424 to 0.480          0.374 to 0.477
S2              0.582 to 0.741          0.447 to 0.545          0.449 to 0.481
S3              0.588 to 0.654          0.493 to 0.538          0.383 to 0.491
T0              0.600 to 0.659          0.506 to 0.564          0.399 to 0.459
T1              0.630 to 0.812          0.531 to 0.707          0.511 to 0.557
T2              0.614 to 0.659          0.500 to 0.539          0.506 to 0.549
=============== ======================= ======================= =======================

The figures are the capture flops' clock arrival less the memory's, in ns, at
the slow corner on the gate's extracted wires. The flow's own reading of the
last layout was setup +0.457 ns and hold +0.028 ns. The ``clk`` insertion
delay went from 2.072 to 2.057 ns (latest register) against the 2.7 ns limit.

Congestion and the LLR wall
---------------------------

We summed the global router's congestion report by band and by a third of
the die's width. In S3 the largest share was not the LLR rows but the soft
row: 538 of the 1,063 tracks of overflow were on vertical edges in its one
opening, between T0 and T1 (x from 436 to 706 um), and 61 more beside it. The
LLR rows carried about 110, 55 of them on the west edge beside L0. The soft
row holds three 416 um memories in the 1,560 um core, so every wire between
the pass-2 band and the south half crosses in 270 um of rows plus a 20 um gap.
That opening was also full of cells.

Three arrangements were judged at global route, on the flow of commit 80a58fd
with the corner RC and the new margins:

============================== ============ ============ ========== ======== =========================
Arrangement                    overflow     edges        WNS (ns)   hold     largest share
============================== ============ ============ ========== ======== =========================
LLR rows split (as planned)    1,361        710          -0.50      0.00     soft opening, 737
LLR rows stacked at the west   3,675        985          -0.40      -0.30    north band, 2,106
split, soft opening at 30%     279          170          -0.96      -0.09    soft row east, 48
============================== ============ ============ ========== ======== =========================

The stacked arrangement put L1 above L0 at the west edge, turned to face its
pins north, so that the east half of both LLR rows was free for the FIFO and
the wires across. It moved the problem into the 60 um north band, where L1's
pins and the output logic then met: 2,106 tracks of horizontal overflow
there. Facing L1 south instead would have put its pins in the 10 um gap over
L0. The LLR rows stay split.

The soft opening got a density cap of 30% (``SOFT_CHANNEL_DENSITY``, a
partial placement blockage between T0 and T1 in ``flow/floorplan.tcl``),
which leaves most of its rows to the wires. Overflow fell to 279, spread
thin. The global-route setup estimate fell to -0.96 ns on one pass-2 path,
launched 0.6 ns late by a clock buffer whose estimated wire was long; that
path met once routed and extracted (+0.25 ns). Both the split and the capped
layouts were then routed in detail with no violation, and the capped one was
kept for its overflow and its hold. The memory arrangement itself did not
change.

The signed-off layout of S4 ended global routing with 490 tracks of overflow
on 369 gcell edges. The same flow with the old memory taps (commit 6b4b012)
ended with 308 on 221, and ``flow_c`` with 279 on 170. The memory taps
changed the timing that the tree stage's setup repair starts from, and the
repair took another course from its second round on: it inserted 9,115
buffers and removed 5,504, against 6,249 and 3,711, so about 1,070 more
buffers stayed in. Summed from the congestion report by band and third of the
width, the largest shares of S4's overflow were the north band's west third
(130), the soft row (218 over its whole width) and the register band's centre
(54). We did not show that the extra buffers are the whole cause. Detailed
routing was clean (0 violations), and sign-off's ``routing`` check passed.

Figures that disagreed
----------------------

S3 reported a ``clk`` clock arrival of 1.82 ns and ``make check-insertion``
1.38 ns. They are different figures, and the second was wrong. Sign-off's
figure is the mean arrival at the registers that port budgets count from, at
the slow corner with capacitance x1.12. The project's check takes the latest
arrival at any ``clk`` register or memory clock pin, at the slow corner. It
extracted the parasitics but never read them back into the timer, so it timed
the tree without wires. With sign-off's own slow SPEF of S3 it now reads a
latest arrival of 2.096 ns and a mean of 1.911 ns, and on the routed layout it
reads the gate's slow SPEF, scaled as sign-off scales it. From here on the
``clk`` insertion delay against the 2.7 ns limit is the latest arrival at the
slow corner, and the mean is given beside it.

Not checked here
----------------

Power, IR drop and the rest of sign-off were not run on the trial layouts
(``flow_a`` to ``flow_f``); only ``--only slack`` ran on ``flow_c``. The
endpoint comparison of estimate and extraction was made on the final database
of ``flow_c``, not on the tree database, so the estimate there includes the
ECO's cells.
