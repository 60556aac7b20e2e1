Floorplan at the frozen outline
===============================

These runs took the frozen netlist (97,763 cells, 13,303 registers) through
the flow on the outline of 1,580 x 2,370 um, with the ten bands of the
specification's floorplan. The memories are found by master and bank index as
before, keep their 10 um halos, and face their pins as the plan says. The
chain pins sit at mid-height of the register band (845.46 to 1,034.46 um) and
``clk`` at x = 790.08 um on the south edge.

Starting utilization
--------------------

The power grid stage now also writes ``2_floorplan.def``, the floorplan after
the scan swap, and the floorplan check reads it there::

    PASS  starting utilization: 62.1% (1.650 mm2 of cells and 0.618 mm2 of memories over 3.655 mm2 of core, 2_floorplan.def), target 62% +/- 1 points

The specification derives 61.9% over the core box of 3.661 mm2. The check
takes the box of the rows, and 620 rows of 3,249 sites leave 0.006 mm2 of the
core uncovered, which makes the 0.2 points.

First try: a wall of memories
-----------------------------

The first run placed and built the tree without trouble (placed WNS +0.07 ns,
after the tree +0.45 ns). Global routing then left 549 tracks over capacity on
266 gcell edges, against 239 on 142 on the old outline, and the detailed route
had not converged after nine minutes (172 to 430 violations from pass to pass,
where the old outline took 47 s). We stopped it.

The congestion report put the worst gcells at the west die edge beside L0,
in the gap between L0 and L1, and at the east die edge beside L1. The global
router named the west edge from (0, 2145.6) to (28.8, 2174.4) um as its
tightest area, at 133% of what the detailed router can fill.

L0 and L1 are each 784.48 um wide, 9.76 um more than half the core, so the two
LLR rows overlap in x. The memories block Metal1 to Metal4, and Metal5 only
runs east-west. A wire from the pass-2 band to the north band therefore has
three ways through: the die margins west of L0 and east of L1 (about 21
tracks on each of Metal2 and Metal4 on each side), and the 6 um gap where L0
ends and L1 begins (about 14 tracks on each of Metal3 and Metal5). That is
roughly 110 tracks. At the tree stage 195 nets crossed, because the placer had
put 719 FIFO flops into the free west half of LLR row B, north of the wall,
while their writers and the LLR capture flops all sit south of it.

Fix
---

Two changes, both in ``flow/floorplan.tcl``:

* L1 is placed at the top of LLR row B instead of its middle. The gap between
  the rows grows from 5.96 to 9.74 um.
* The free west half of LLR row B (from L0's halo to the north band, west of
  L1's halo) gets a placement blockage, so that the FIFO stays south of the
  wall and only the output stage's data has to cross.

The plan says that FIFO logic fills the free half of each row. The flow now
leaves row B's half empty, so this is a departure from the plan that its owner
still has to accept.

Global routing from the same tree stage, run as a separate script on the
database of the second run:

=============================== ============== ==============
Figure                          First try      With the fix
=============================== ============== ==============
Nets across the LLR rows        195            120
Overflow (tracks on edges)      549 on 266     433 on 293
Largest vertical overflow       19             6
Tightest area                   west edge at   sample hub at
                                L0, 133%       (936, 518), 105%
Placed WNS, slow                +0.07 ns       -0.37 ns
WNS after the tree              +0.45 ns       +0.53 ns
=============================== ============== ==============

The placed slack moves by a few tenths from run to run on the same long path
(``u_regen_lane0.estimate_q_5`` to ``out_z_q``, 35 levels), and repair after
the tree closes it each time.

Hold and setup after routing
----------------------------

The register band was then brought down to 49% (`band_padding
<band_padding.rst>`_). The first full route of that layout routed clean
(no violations, 1,014 tracks of global overflow on 722 edges, most of it in
the soft row's channel) but the new gate stopped it on hold::

    FAIL  slack hold/func/slow_1p08V_125C: -0.051 ns, total -0.051 ns, not in signoff/pending
    FAIL  slack hold/func/fast_1p32V_m40C: -0.027 ns, total -0.077 ns, not in signoff/pending

The misses were a memory input (``u_sample_buf.write_data_q[40]`` into S3's
``A_DIN``) and scan paths between flops of ``u_regen_lane0`` and
``u_regen_lane1`` that hang on different branches of their clock gates.
Raising the tree stage's hold margin from 0.1 to 0.15 ns (366 to 1,513 hold
buffers) passed the gate, but sign-off, run with ``--only
slack,electrical,clocks,crossings`` on a copy of that layout, still failed::

    fail setup/func/slow_1p08V_125C: -0.12796 ns (at least 0), u_regen_lane0.x_diff_1[1][3]$_DFF_P_/Q to u_regen_lane0.k3_lin_low_2[1][15]$_DFF_P_/D; 5 of 27048 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.029855 ns (at least 0), u_regen_lane0.lin_i_1[0][5]$_DFF_P_/Q to u_regen_lane0.lin_i_1[1][10]$_DFF_P_/SCD; 8 of 26683 endpoints miss

The flow had read +0.075 ns and +0.006 ns there. Two things made the gap.
Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88
at the fast one, while the flow read the nominal extraction. And the routed
clock branches under ``u_pass2_gate_lane0`` came out up to 0.29 ns apart at
the fast corner (``clkbuf_4_10_0__000456_`` drives 225 fF), far more than the
tree stage's estimate, so scan paths between neighbouring flops lost hold.

The gate now scales its parasitics the way sign-off does (`flow_gate
<flow_gate.rst>`_), and on the same layout it read -0.165 ns setup and
-0.002 ns hold, close to sign-off. The tree stage now repairs setup and hold
in one call with margins of 0.3 and 0.2 ns, so that hold buffers do not use up
the setup margin.

=================================== ============== ============== ==============
Figure                              Hold 0.10      Hold 0.15      Joint, 0.3
                                                                  and 0.2
=================================== ============== ============== ==============
WNS after the tree                  +0.37 ns       +0.21 ns       +0.52 ns
Hold buffers                        366            1,513          7,506
Area after the tree                 2.523 mm2      2.535 mm2      2.592 mm2
Overflow (tracks on edges)          1,014 on 722   904 on 728     1,050 on 743
Router violations                   0              0              0
Gate setup, slow (nominal)          +0.223 ns      +0.075 ns      +0.233 ns
Gate hold, fast (nominal)           -0.027 ns      +0.006 ns      +0.04 ns
Gate setup, slow (x1.12)            --             -0.165 ns      +0.027 ns
Gate hold, fast (x0.88)             --             -0.002 ns      +0.026 ns
Sign-off setup, slow                --             -0.128 ns      +0.085 ns
Sign-off hold, fast                 --             -0.030 ns      +0.035 ns
=================================== ============== ============== ==============

The nominal figures of the last column come from the final stage's reports.
A rerun of the whole flow from the committed scripts, from the floorplan on,
gave the same final DEF byte for byte, and the same gate figures.

Layout checks on the final run
------------------------------

``make check-floorplan`` passes all 84 items on the placed design, and its
fault tests catch all six planted faults. ``make check-insertion`` passed on
the final DEF (``clk`` insertion 1.378 ns against 2.7 ns, memory leads 0.325
to 0.489 ns), and failed on the clock tree DEF with
estimated wires, where L0 leads its capture flops by up to 0.746 ns against
the 0.7 ns allowed. The old outline showed the same pattern on sample bank 1.
The check extracted the wires then but did not read them back into the
timer, so these figures leave the wires out. The closure record gives the
corrected figures (``clk`` latest arrival 2.096 ns at the slow corner on S3's
parasitics).
The pin-match check was not run here, because it writes ``doc/pin_order.csv``
again, which is the views' hand-off.

Still open
----------

When this record was written, three things were open. The 7,506 hold buffers
were far more than the few hundred that the architecture expected, setup was
thin (+0.085 ns at sign-off) and the west die edge beside L0 was the tightest
area of global routing (112%). Power sources for sign-off were written again
for the new grid (``make power-sources``). IR drop and current density were
then run on this outline in sign-off run S3 (``runs/signoff.rst``): the drop
was 0.063% on each rail and ``make check-current`` passed 20 of 20 items. The
closure record (``closure`` in ``runs/``) gives the cause of the hold buffers
and the changes to setup and congestion.
