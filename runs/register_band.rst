Register band held to half density (failed)
===========================================

The floorplan check of the placed design measured the register band (900 to
1,100 um) at 61.2%, against the 55% that the check allows. This run tried to
hold the band down with a partial placement blockage over it
(``create_blockage -max_density``), leaving out 60 um strips at the west and
east edges. A first try over the full width stopped in detailed placement,
because the fixed chain registers lay under the blockage::

    [WARNING DPL-9532] 92 of them are fixed and lie under a placement blockage, first u_reg_chain.east_cmd_addr_q\[0\]$_DFF_PP0_.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Cause
-----

Most of the band's area is not the band's own logic. In the routed design
of `fixed_anchors <fixed_anchors.rst>`_, flops of ``u_regen_lane0``,
``u_regen_lane1`` and ``u_demap_pass2_lane1`` took 52,600 um2 of it and
unnamed gates 82,700 um2, against 27,300 um2 for the flops of
``u_regfile``, ``u_coef_sets`` and ``u_reg_chain``. The pass-2 logic spills
south across the soft row's channel.

The global placer treated the partial blockage as nearly full at either
setting, so the band emptied and the paths that cross it grew long:

=========================== ========== ========== ==========
Figure (placement, slow)    No cap     Cap 50%    Cap 80%
=========================== ========== ========== ==========
Register band utilization   61.2%      6.5%       5.2%
WNS                         -0.15 ns   -19.06 ns  -18.42 ns
TNS                         -0.69 ns   -999.78 ns -1,818.22 ns
=========================== ========== ========== ==========

The change was taken back, and the committed flow has no cap on the band.
The band stays over its limit. The next tries are a fence for the pass-2
logic north of the soft row, or placement padding on the band's own
registers; either needs the pass-2 gates identified, which flat synthesis
does not name. The LLR row's channel carries the same kind of blockage at
50% and was left empty of cells, which suits its wires.
