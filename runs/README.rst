Runs
====

Each row is a run of the layout flow at full size on the 1,680 x 2,520 um
outline. Slack is at the slow corner for setup and the fast corner for hold,
with scan flops, clock gates, 5% derates and the clock uncertainty in. Before
the clock tree, hold is on ideal clocks and says little. Area counts cells and
memories, without fill, over the core. The record of each run names its
cause and fix.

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
========================== ============== ======== ========= ========= ============ === =============

Overflow is the global router's count of tracks over capacity, and the gcell
edges that carry it, after its last round. DRC is the detailed router's count
of violations. The slack of the GDS rows is sign-off's own (``--only
slack,electrical,clocks,crossings``); the others are the flow's.

.. _first_placement: first_placement.rst
.. _first_route: first_route.rst
.. _fixed_anchors: fixed_anchors.rst
.. _register_band: register_band.rst

The cell counts of the first synthesis, by module, are in
`first_synthesis <first_synthesis.rst>`_.
