Register band held near half full by padding
============================================

On the frozen outline the register band (840 to 1,040 um) was even fuller
than before: 69.0% of its rows after placement, against the 55% that the
floorplan check allows for "near 50%". As on the old outline, most of it was
pass-2 logic that had spread south across the soft row: flops of
``u_demap_pass2_lane1``, ``u_regen_lane0``, ``u_regen_lane1`` and
``u_points_pass2`` took 75,500 um2 of the band's 196,000 um2, and the band's own
flops (``u_coef_sets``, ``u_regfile``, ``u_reg_chain``) 24,800 um2. The partial
blockage of `register_band <register_band.rst>`_ had emptied the band, so two
other ways were tried.

A region for the pass-2 registers (failed)
------------------------------------------

The pass-2 band got an inclusive region, and the 6,482 registers of the pass-2
modules were made its members before global placement. The placer treated the
region as a fence for everything else. It counted the rest of the design at
86.2% of the rows left outside the region and the region at 30.1%, and
detailed placement then stopped 5,008 sites short (DPL-0036).

Only the registers carry module names in the flat netlist, so the pass-2
gates could not join the region, and the tree and repair buffers would not
have been allowed into it either. The change was taken back.

Padding through the second placement
------------------------------------

The flow places twice: once for the scan chain order and once more with the
chains stitched. The cells whose centre lies in the register band after the
first placement now get ``BAND_PADDING`` sites of padding on each side
(``set_placement_padding``) for the second placement, which spreads them, and
lose it again before ``repair_design``. The sites that they leave are then
free for the repair buffers, the chain repeaters and the clock trunk, which is
what the plan keeps the band near half full for. The band's bounds come from
the memories around it (sample bank 2 and soft bank 0, each with its halo).

The first placement put 9,704 cells in the band. With the west half of LLR
row B kept empty (`frozen_outline <frozen_outline.rst>`_) in all three runs:

=========================== ============ ============ ============
Band (placed design)        No padding   2 sites      3 sites
=========================== ============ ============ ============
south                       34.7%        43.5%        45.6%
sample row A                75.3%        76.1%        77.0%
sample hub                  67.5%        70.6%        71.5%
sample row B                44.9%        67.4%        62.5%
register band               69.0%        55.2%        49.3%
soft row                    75.5%        58.5%        49.0%
pass-2 band                 66.0%        69.1%        70.0%
Placed WNS, slow            +0.07 ns     -0.69 ns     -1.63 ns
Placed TNS                  0            -4.27 ns     -7.03 ns
=========================== ============ ============ ============

The first column is the first run at this outline, before the LLR rows were
changed, which moved cells only north of the pass-2 band. Two sites left the
band just over the limit, because repair puts about 5.6 points of buffers and
tie cells back into it after the padding is gone. Three sites bring it to
49.3%, and the flow uses three.

The placed slack got worse, all of it on one path family inside
``u_regen_lane0`` (``estimate_q_5[0]`` to ``out_z_q[7]``, 35 levels of logic),
and repair after the tree closed it (+0.37 ns). Global routing got worse too:
1,014 tracks over capacity on 722 edges, against 433 on 293 without padding,
with the most in the soft row's channel (x = 426 to 716 um). The pass-2 logic
that used to sit south of the soft row now sits north of it, so more of its
wires to the coefficient sets and the sample banks pass the channel. The
detailed route still ended with no violations.

Result
------

The floorplan check passes the band on every later run::

    PASS  register band utilization: 49.3% of 0.284 mm2 of rows from 840 to 1040 um, limit 55%

What the padding costs in timing after routing is mixed up with the hold
margin changes of the same runs, which `frozen_outline <frozen_outline.rst>`_
records. The check measures the band on the placed design, before the tree
and timing repair, which add about 6% of cell area across the die.
