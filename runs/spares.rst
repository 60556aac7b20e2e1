Spare cells and the revision field of release 1.4
=================================================

Release 1.4 adds to both macros the ``REVISION`` register with its tie-cell
pairs and the spare islands of the specification (Spare cells and metal-only
changes). This record gives what the layouts hold, what the spares cost
against their allowance, and the runs that led to the flow as it stands. The
figures are from the layouts that ``make gds`` builds at eight threads from
the release commit, the same layouts that the release's sign-off runs judged
(record ``signoff``: the recording runs S18 and S19 and the release runs S20
and S21). The first release 1.4 layouts, which missed the two-lane goals, were
recorded by S14 and S15 and judged by S16 and S17.

Islands and revision ties
-------------------------

The flow places the islands after the first global placement
(``flow/spares.tcl``): one in every 200 um tile, counted from the die's
origin, that holds a whole row, at the free spot nearest the tile's middle
that no blockage or held cell covers. The floorplan check counts them
against the tile rule on the placed layout (``make check-floorplan``):

================================= ====================== ======================
Figure                            ``menkar_teq``         ``menkar_teq_one_lane``
================================= ====================== ======================
tiles with rows, islands          96 of 8 x 12, 96       54 of 7 x 10, 54
spare clock gates (bands)         6                      8
spare flops                       192 (162 ``clk``,      108 (88 ``clk``,
                                  30 ``reg_clk``)        20 ``reg_clk``)
farthest logic flop from an       156.9 um               148.6 um
island (limit 200 um)
================================= ====================== ======================

The one-lane core ends short of both slivers of the tile grid (the last
column is 7.2 um wide and the last row 10.62 um tall), so 54 islands, the low
end of the specification's range. The check's planted fault takes the island
of tile (4, 6) out of the two-lane placed layout: the island count and the
reach both fail (95 of 96, 208.0 um).

Each revision bit's tie-high and tie-low cells stand side by side within
1.3 um of the bit's one load, held in place and kept from tie sharing. The
spare flops are stitched into the chains by location: ``make check-scan``
shifts through all eight chains of each macro with the spares in them (8 of
8 at both sizes), and the floorplan check traces them (13,491 and 8,010
registers on chains).

The spare gates' functional enables are ties, and the timer passes no edge
through a clock gate whose enable is constant. The constraints of both modes
therefore time the spare flops as if their gate were open. The insertion check
reads them: at two lanes the latest spare ``clk`` flop sees its clock at
2.174 ns, and at one lane at 1.735 ns, under the limit of 2.7 ns; the
latest functional register is at 2.362 ns and 1.856 ns.

Cost against the allowance
--------------------------

``make spare-census`` counts the spare instances and the cells that drive
nothing but spares (found by walking back from the spares through buffers
whose every load is a spare or such a buffer). Figures of the release
layouts (S18 and S19 recorded them, S20 and S21 judged them), with the
first release 1.4 layouts of S14 and S15 beside them:

======================================== ================= =================
Kind, instances / area (um2)             ``menkar_teq``    ``menkar_teq_one_lane``
======================================== ================= =================
island cells (15 an island)              1,440 / 26,301.5  810 / 14,794.6
island ties (4 an island)                384 / 2,786.9     216 / 1,567.6
spare gates and their tie-high cells     12 / 228.6        16 / 304.8
cells that drive only spares             212 / 3,285.9     91 / 1,435.2
all                                      2,048 / 32,602.9  1,133 / 18,102.3
all, first layouts (S14, S15)            2,107 / 33,642.6  1,150 / 18,808.1
allowance                                2,000 / 30,000    1,450 / 22,000
======================================== ================= =================

At two lanes the spares take 48 instances and 2,603 um2 more than their
allowance, with 212 cells that drive only them: the clock trees below the
six spare gates (the tree builder clusters leaves within 60 um, and the
islands stand 200 um apart, so every island still has a leaf of its own)
and the buffers between the spare gates' roots and those leaves. The goals
are totals, and the layout meets them (below); the excess is stated here and
not moved into another allowance.

The two-lane goals, found missed and fixed at their cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release 1.4 layout missed all three two-lane goals (S14, equal to
S16): 116,614 placed instances against 116,000, 1,857,291 um2 against
1,850,000 and 173.874 mW against 173.75. Without its spares it held 114,507
instances and 1,823,648 um2, against release 1.3's 113,772 and 1,818,920
um2 (record ``lane_rebuild``): the layout around the spares had grown too.
Three changes of that layout had been tried first, each on the whole
two-lane flow, and none of them reached the cause:

============================== ============ ============== =====================
Layout                         Placed cells Cell area      What else changed
                                            (um2)
============================== ============ ============== =====================
first layout, ECO aim 0.6 ns   117,492      1,870,255      --
ECO aim 0.3 ns (S14)           116,614      1,857,291      ECO adds no setup
                                                           buffer, +0.181 ns
plain spare clock trees built  115,130      1,848,882      memory lead fails on
at placement, tree builder                                 both LLR banks (0.24
free to add to them                                        to 0.96 ns)
plain trees held as they are   117,038      1,861,305      memory lead fails on
(dont_touch)                                               S3 and T2
============================== ============ ============== =====================

Reading the netlists of S14 against release 1.3's then gave three causes,
each in cells that the spares made the flow add, not in the spares
themselves:

* The spare flops' reset pins and the islands' scan-enable pins were joined
  to the roots of the synchronized resets and of ``scan_en``, so the
  design repair had to drive up to 390 more pins at the far ends of the die
  from those roots: the reset trees' repair held 534 buffers where release
  1.3's held 393, and the scan-enable tree 204 more.
* Each island's two flops could sit on two leaves of their spare gate's
  tree, and the leaves and the buffers above them were the tree builder's
  large drivers for a load of two flops.
* The ECO's hold repair padded every endpoint whose hold slack was under its
  margin, not only those that missed: 560 hold buffers for 33 endpoints that
  failed, 311 of them on scan hops (``SCD``).

Three changes fixed them, each in the flow (``flow/spares.tcl``,
``flow/place.tcl``, ``flow/cts.tcl``, the ECO's hold options in the make
include of the tools):

* The spare reset and scan-enable pins are kept aside at placement and joined,
  after the design repair has built the reset and scan-enable trees, to the
  nearest leaf net of those trees that has fewer than eight loads: 390 pins
  at two lanes (the farthest 550.7 um from its leaf's driver) and 224 at one
  lane (345.6 um). The reset each flop takes is the one its domain's tree
  carries, as before.
* After the tree is built, each island's second flop moves onto its first
  flop's leaf, the leaves that drive only spares become ``sg13g2_buf_4`` and
  the buffers above them ``sg13g2_buf_8``: 37 islands joined and 35 buffers
  made smaller at two lanes, 13 and 21 at one lane.
* The ECO's hold repair pads only the endpoints that miss its margin: 77 hold
  buffers for 82 endpoints at two lanes.

With all three, the two-lane layout holds 114,646 placed instances,
1,839,279 um2 of cells and takes 171.340 mW (S18), inside all three goals
(116,000, 1,850,000 um2 and 173.75 mW). Its setup slack is +0.359 ns and its
hold slack +0.014 ns, against +0.324 and +0.047 ns before (S14): the hold
repair now leaves less margin above zero, and sign-off's fast-corner hold
stays positive. The one-lane layout, built by the same flow, holds 62,886
instances and 1,043,171 um2 (S19), against 62,733 and 1,041,948 before,
inside its goals of 64,750 and 1,068,000 um2.

Changes tried on the way and not kept, each on the whole two-lane flow: an
ECO setup aim of 0.1 ns (the cell area rose; its figures were not kept),
``set_opt_config -spend_slack 1`` at the ECO (about 100 um2 less, no other
change), and ``repair_timing -recover_power`` at the ECO (no change). The
first two causes fixed without the hold change gave 115,870 instances and
1,853,934 um2, still over the area goal, and the hold change alone on the
S14 flow gave 173.66 mW.

Power of the spares
-------------------

``make spare-power`` runs sign-off's power inputs (the typical cells, the
memories' Liberty copies, the routed database, the typical parasitics, the
port loads and the workload's activity) twice in OpenROAD: once as they are,
and once with the spare instances and the cells that drive only them taken
out of the database before the parasitics and the activity are read. The
first run's total equals sign-off's ``power_mw`` to the last digit at both
sizes, so the runs reproduce sign-off's power step. The wires that the
removed cells shared with other cells (the stubs from the clock tree, the
reset and the scan enable to them) stay in the parasitics of the second run,
so the difference slightly underestimates the spares' power.

================================== ================= =======================
Figure (mW)                        ``menkar_teq``    ``menkar_teq_one_lane``
================================== ================= =======================
with the spares (sign-off's power) 171.340 (S18)     90.333 (S19)
without the spares                 171.148           90.228
the spares' power                  0.192             0.105
first layouts: the spares' power   0.165 (S14)       0.111 (S15)
allowance                          0.25              0.15
================================== ================= =======================

The spares stay inside their power allowance at both sizes; behind closed
gates their flops and trees do not switch in ``func``. The two-lane layout
takes 171.340 mW with its spares, inside the goal of 173.75 mW, and 171.148 mW
without them, against release 1.3's 172.898 mW (S10) and the first release 1.4
layout's 173.874 mW (S14). Of the 2.534 mW saved against S14, the hold change
alone on the S14 flow gave 0.21 mW; the shares of the other two changes were
not measured apart. The difference of two runs does not say where inside the spares'
cells the 0.192 mW goes, and why it is 0.027 mW more than on the first layout
was not traced.

What was not run
----------------

* At release 1.4 no spare was used. Release 1.5's metal-only change uses two
  islands of each macro and opens one spare gate, with the moved reset of
  finding M1 timed on its new net (``runs/metal_eco.rst``); the other islands
  and gates are still untried in a change.
* The island placement was judged on the floorplan check and the layout
  picture, and by the one change of release 1.5.
