First synthesis and placement at full size
==========================================

This was the first run of the whole RTL through synthesis and placement, on the
1,680 x 2,520 um outline of the plan. Synthesis gave 95,582 cells, 12,906 of
them registers, and 2.04 mm2 of area with the nine memories. All 12,906 flops
were swapped to scan flops and stitched into eight chains (seven of 1,797 or
1,798 flops on ``clk``, one of 322 on ``reg_clk``).

Timing was read at the slow corner after ``repair_design`` and detailed
placement, with ideal clocks, scan flops, clock gates, 5% derates and the
190 ps setup uncertainty in.

Cause
-----

The worst paths had small gates driving long wires with slews above a
nanosecond, which the kit's 2.5 ns slew limit lets ``repair_design`` leave
alone. From ``3_place_setup.rpt``::

    Startpoint: u_points_pass1.busy$_DFFE_PP0P_
    Endpoint: u_points_pass1.square_cross[10]$_DFF_P_
         5    0.104    1.391    1.075    2.287 ^ _130984_/Y (sg13g2_a22oi_1)
         6    0.109    0.828    1.193    3.504 v _130985_/Y (sg13g2_inv_1)
                                        -1.932   slack (VIOLATED)

The same pattern (an ``a22oi_1`` or ``nand4_1`` with 0.7 to 1.4 ns of slew)
ran through the ``llr_ready`` paths into ``u_output.data_q`` and the noise
estimator's reciprocal.

Fix
---

The layout constraints hold data slews to 0.5 ns (``set_max_transition`` in
the flow's SDC only, so sign-off keeps the kit's limit). ``repair_design`` then
buffered and sized 4,434 nets.

============================ ================ ================
Figure (slow corner)         Before           After
============================ ================ ================
WNS                          -1.93 ns         -0.22 ns
TNS                          -27.88 ns        -1.57 ns
Worst hold (fast, ideal)     -0.21 ns         -0.20 ns
Utilization (cells, macros)  57%              59%
Buffers from repair_design   5,537            8,240
============================ ================ ================

What is left
------------

The remaining setup misses (15 endpoints at -0.22 ns and better) start at
``llr_ready``. The RTL uses the port combinationally in the output stage's
take condition, which enables all 60 ``u_output.data_q`` flops and the FIFO
read, so the path holds 2.8 ns of input delay plus a fanout tree. The plan
shows an ``llr_ready`` register in the north band, and the anchoring step
reports that the port reaches no register. No timing repair beyond
``repair_design`` ran at this stage, and hold was judged on ideal clocks only.
