Runs
====

Each row is a run of the layout flow at full size, but for the row
``powerup``, which is the power-up check on the RTL. The rows down to
``register_band`` ran on the first outline of 1,680 x 2,520 um, and the other
two-lane rows on the frozen outline of 1,580 x 2,370 um. The ``one_lane`` rows
are the one-lane macro ``menkar_teq_one_lane`` on its own outline of
1,207.2 x 1,810.62 um, and no figure of theirs stands for the two-lane macro. Slack is at the slow corner
for setup and the fast corner for hold, with scan flops, clock gates, 5%
derates and the clock uncertainty in. Before the clock tree, hold is on ideal
clocks and says little. Area counts cells and memories, without fill, over the
core. The record of each run names its cause and fix.

========================== ============== ======== ========= ========= ============ === =============
Record                     Stage reached  WNS (ns) TNS (ns)  Hold (ns) Overflow     DRC Area
========================== ============== ======== ========= ========= ============ === =============
`first_placement`_, before placement      -1.93    -27.88    -0.21     not routed   --  2.37 mm2, 57%
`first_placement`_, after  placement      -0.22    -1.57     -0.20     not routed   --  2.43 mm2, 59%
`first_route`_, first try  placement      -0.36    -4.88     -0.20     not routed   --  2.44 mm2, 59%
`first_route`_, first try  detailed route 0.45     0         -0.07     2,011 on 784 0   2.52 mm2, 61%
`first_route`_, final      placement      0.29     0         -0.20     not routed   --  2.44 mm2, 59%
`first_route`_, final      GDS            0.346    0         0.015     256 on 148   0   2.51 mm2, 61%
`fixed_anchors`_           placement      -0.15    -0.69     -0.20     not routed   --  2.44 mm2, 59%
`fixed_anchors`_           GDS            0.374    0         0.019     239 on 142   0   2.51 mm2, 61%
`register_band`_, cap 50%  placement      -19.06   -999.78   -0.20     not routed   --  2.44 mm2, 59%
`register_band`_, cap 80%  placement      -18.42   -1,818.22 -0.20     not routed   --  2.44 mm2, 59%
`frozen_outline`_, first   placement      0.07     0         -0.21     not routed   --  2.44 mm2, 67%
`frozen_outline`_, first   global route   0.42     --        -0.41     549 on 266   (1) 2.51 mm2, 69%
`frozen_outline`_, LLR     global route   -0.16    --        -0.32     433 on 293   --  2.51 mm2, 69%
`band_padding`_, region    placement      (2)      --        --        not routed   --  --
`band_padding`_, 2 sites   placement      -0.69    -4.27     -0.20     not routed   --  2.45 mm2, 67%
`band_padding`_, 3 sites   placement      -1.63    -7.03     -0.20     not routed   --  2.45 mm2, 67%
`band_padding`_, 3 sites   detailed route 0.223    0         -0.027    1,014 on 722 0   2.52 mm2, 69%
`frozen_outline`_, 0.15    GDS            -0.128   -0.386    -0.030    904 on 728   0   2.53 mm2, 69%
`frozen_outline`_, joint   GDS            0.085    0         0.035     1,050 on 743 0   2.59 mm2, 71%
`closure`_, split          global route   -0.50    --        0.00      1,361 on 710 --  --
`closure`_, stacked        global route   -0.40    --        -0.30     3,675 on 985 --  --
`closure`_, soft cap 30%   global route   -0.96    --        -0.09     279 on 170   --  --
`closure`_, soft cap 30%   GDS            0.142    0         0.050     279 on 170   0   2.54 mm2, 69%
`closure`_, S4             GDS            0.456    0         0.047     490 on 369   0   2.54 mm2, 69%
`eco`_, first, S6          GDS            0.457    0         0.046     (3)          0   2.54 mm2, 69%
`eco`_, repaired, S7       GDS            0.458    0         0.046     42 on 42 (3) 0   2.54 mm2, 69%
`recovery`_, folded RTL    global route   (4)      --        --        1,451 on 848 --  --
`recovery`_, launch anchor global route   -1.81    -46.44    -0.99     487 on 238   --  --
`recovery`_, gated RTL     GDS            0.402    0         0.024     1,116 on 699 0   --
`recovery`_, ``flow_c2``   GDS            0.400    0         0.015     343 on 192   0   2.43 mm2, 67%
`recovery`_, S8            GDS            0.432    0         0.071     292 on 168   0   2.44 mm2, 67%
`powerup`_                 RTL simulation --       --        --        (5)          --  --
`hold_correlation`_, 0.02  GDS            0.107    0         0.033     269 on 152   0   2.44 mm2, 67%
`lane_rebuild`_, S10       GDS            0.341    0         0.057     2,006 on     0   2.44 mm2, 67%
                                                                       1,405 (6)
`one_lane`_, first bands   global route   -0.41    -3.03     0.05      299 on 138   --  --
`one_lane`_, taller hub    global route   -0.11    -0.81     0.05      68 on 32     --  --
`one_lane`_, S2 channel    global route   -0.12    -0.27     0.05      8 on 8       --  --
`one_lane`_, wider T1 gap  global route   -0.17    -1.67     0.05      9 on 9       --  --
`one_lane`_, aim 0.075     GDS            0.435    0         0.096     13 on 13     0   1.41 mm2, 67%
`one_lane`_, S13           GDS            0.499    0         0.054     13 on 13     0   1.41 mm2, 66%
`congestion`_, region 1    global route   --       --        --        42,325       --  --
`congestion`_, region 2    global route   -2.34    --        --        50,518       --  --
`congestion`_, region 3    global route   -3.41    -1,561.22 -0.18     over 145,000 --  2.41 mm2, 66%
                                                                       (7)
`spares`_, ECO aim 0.6 (8) GDS            0.200    0         0.050     2,662 on     0   2.49 mm2, 68%
                                                                       1,580
`spares`_, release 1.4     GDS            0.181    0         0.050     2,662 on     0   2.48 mm2, 68%
                                                                       1,580
`spares`_, plain trees     GDS            0.302    0         0.030     3,272 on     0   2.47 mm2, 68%
                                                                       1,866
`spares`_, held trees      GDS            0.170    0         0.062     2,939 on     0   2.48 mm2, 68%
                                                                       1,690
`spares`_, one lane        GDS            0.542    0         0.045     130 on 120   0   1.42 mm2, 67%
`spares`_, goal fix, S18   GDS            0.292    0         0.022     1,990 on     0   2.46 mm2, 67%
                                                                       1,383
`spares`_, one lane, S19   GDS            0.530    0         0.033     64 on 54     0   1.42 mm2, 67%
`repair`_, S24             GDS            0.379    0         0.018     509 on 363   0   2.47 mm2, 68%
`repair`_, one lane, S25   GDS            0.560    0         0.024     9 on 9       0   1.43 mm2, 67%
========================== ============== ======== ========= ========= ============ === =============

Overflow is the global router's count of tracks over capacity, and the gcell
edges that carry it, after its last round. DRC is the detailed router's count
of violations. The slack of the GDS rows is sign-off's own (``--only
slack,electrical,clocks,crossings``, ``--only slack`` for ``closure`` with the
soft cap, ``--only slack,electrical`` for ``hold_correlation``, and the whole
runs S4, S6 and S7 for their rows); the others are the flow's. Slack at
global route is on the global router's estimate, which reads hold far too low
on the clock trees. The detailed-route row of ``band_padding`` is the gate's
reading on nominal extraction, which stopped that run.

(1) The detailed route was stopped after nine minutes with 172 to 430
violations from pass to pass. (2) Detailed placement failed, 5,008 sites
short. (3) The ECO routes only the nets that it touched, by incremental global
routing on release 1.0's routed database; S7's row is that route's overflow,
and S6's was not kept.
(4) Global routing stopped with an error at that overflow, before its timing
report; the tree stage had read -1.61 ns on the scan enable's chain. The
``recovery`` rows of the gated RTL and ``flow_c2`` are sign-off's ``--only
power,electrical,slack`` on their GDS, and S8's is the whole run.
(6) The detailed route is clean; the global route's overflow is release 1.2's
figure missed, for the cause given in ``lane_rebuild``. The ``one_lane`` rows
at global route give the tree stage's hold, and the row with the aim of
0.075 ns is the flow's gate reading, not sign-off's.
(7) Global routing stopped with an error at that overflow; the placed row's
timing is from the same run. The ``congestion`` rows are release 1.4's netlist
with the spare islands, and the logs of regions 1 and 2 were lost with their
machine (record ``congestion``).
(8) The ``spares`` rows are the flow's gate readings on the routed layouts, not
sign-off's; release 1.4's sign-off readings are S18's and S19's in
``signoff`` (S14's and S15's for the first layouts).
(5) ``make powerup``, the bench's eighteen runs from random power-up states of
the RTL and its memories on two seeds: 36 of 36 pass on the testbench whose
resets now fall together after power-up. On release 1.2's testbench each run
failed on 18 to 30 of 40 seeds.

The gate that ``make route`` runs on every routed design, and the faults it was
seen failing on, are in `flow_gate <flow_gate.rst>`_.

``doc/layout.png`` is the routed layout of the row ``spares``, release 1.4,
drawn from its final DEF by ``flow/picture.tcl`` through ``make picture``.

.. _first_placement: first_placement.rst
.. _first_route: first_route.rst
.. _fixed_anchors: fixed_anchors.rst
.. _register_band: register_band.rst
.. _frozen_outline: frozen_outline.rst
.. _band_padding: band_padding.rst
.. _closure: closure.rst
.. _eco: eco.rst
.. _recovery: recovery.rst
.. _powerup: powerup.rst
.. _hold_correlation: hold_correlation.rst
.. _lane_rebuild: lane_rebuild.rst
.. _one_lane: one_lane.rst
.. _congestion: congestion.rst
.. _spares: spares.rst
.. _repair: repair.rst

The cell counts of the first synthesis, by module, are in
`first_synthesis <first_synthesis.rst>`_.
The one-lane macro's first synthesis, the lane loop at two lanes against
release 1.2, and the one-lane macro's outline and layout runs are in
`one_lane <one_lane.rst>`_. ``doc/layout_one_lane.png`` is that macro's
routed layout, drawn by ``make TOP=menkar_teq_one_lane picture``.
The testbench's runs at both lane counts, and the noise reciprocal compared
between them, are in `one_lane_bench <one_lane_bench.rst>`_.

The whole sign-off runs S1 to S27, the recording runs S14, S15, S18, S19, S24
and S25, and the project's checks on the judged layouts, are in `signoff
<signoff.rst>`_. ``signoff.csv`` holds the figures of release 1.6's layouts of
both macros from S24 and S25, and S6's of the ECO configuration of release
1.1, each written by ``signoff run --record``. The spare cells of release 1.4 are in
`spares <spares.rst>`_ and the placement regions tried against the two-lane
congestion in `congestion <congestion.rst>`_. Release 1.5's metal-only change
of both macros, with its changed nets, spares, new paths and compares, is in
`metal_eco <metal_eco.rst>`_. Release 1.6's repair of the noise estimator and
the LLR FIFO, with the runs before and after and the new layouts, is in
`repair <repair.rst>`_.
