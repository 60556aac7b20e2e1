Spare cells and the revision field of release 1.4
=================================================

Release 1.4 adds to both macros the ``REVISION`` register with its tie-cell
pairs and the spare islands of the specification (Spare cells and metal-only
changes). This record gives what the layouts hold, what the spares cost
against their allowance, and the runs that led to the flow as it stands. The
figures are from the layouts that ``make gds`` builds at eight threads from
the release commit, the same layouts that the release's sign-off runs judged
(record ``signoff``: the recording runs S14 and S15 and the release runs S16
and S17).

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
2.120 ns, and at one lane at 1.732 ns, under the limit of 2.7 ns; the
latest functional register is at 2.249 ns and 1.804 ns.

Cost against the allowance
--------------------------

``make spare-census`` counts the spare instances and the cells that drive
nothing but spares (found by walking back from the spares through buffers
whose every load is a spare or such a buffer):

======================================== ================= =================
Kind, instances / area (um2)             ``menkar_teq``    ``menkar_teq_one_lane``
======================================== ================= =================
island cells (15 an island)              1,440 / 26,301.5  810 / 14,794.6
island ties (4 an island)                384 / 2,786.9     216 / 1,567.6
spare gates and their tie-high cells     12 / 228.6        16 / 304.8
cells that drive only spares             271 / 4,325.5     108 / 2,141.0
all                                      2,107 / 33,642.6  1,150 / 18,808.1
allowance                                2,000 / 30,000    1,450 / 22,000
======================================== ================= =================

At two lanes the spares take 107 instances and 3,643 um2 more than their
allowance. Of the 271 cells that drive only them, 176 are the clock trees
below the six spare gates: the tree builder clusters leaves within 60 um, and
the islands stand 200 um apart, so every island gets a leaf buffer of its own
(16 of the trees' cells are ``sg13g2_buf_16``). The rest are the reset and
scan-enable branches that reach the islands.

The goals add the allowance to release 1.2's. On the two-lane layout they
are missed (figures of S14, equal to S16's): 116,614 placed instances against 116,000 and
1,857,291 um2 against 1,850,000. Without its spares the layout holds
114,507 instances and 1,823,648 um2, against release 1.3's 113,772 and
1,818,920 um2 (record ``lane_rebuild``): the layout around the spares also
came out larger. Its clock tree stage repaired setup with 1,804 more buffers
than it removed (release 1.3: 1,191), and the ECO then took 560 hold buffers
(release 1.3: 255), both on a layout whose placement the islands changed.

Three changes were tried against the miss, each on the whole two-lane flow:

============================== ============ ============== =====================
Layout                         Placed cells Cell area      What else changed
                                            (um2)
============================== ============ ============== =====================
first layout, ECO aim 0.6 ns   117,492      1,870,255      --
ECO aim 0.3 ns (kept)          116,614      1,857,291      ECO adds no setup
                                                           buffer, +0.181 ns
plain spare clock trees built  115,130      1,848,882      memory lead fails on
at placement, tree builder                                 both LLR banks (0.24
free to add to them                                        to 0.96 ns)
plain trees held as they are   117,038      1,861,305      memory lead fails on
(dont_touch)                                               S3 and T2
============================== ============ ============== =====================

The ECO's setup aim of 0.6 ns is never reached (the ECO ended at +0.309 ns in
release 1.3 and +0.200 ns here), and on this layout it took 881 buffers for
0.019 ns, so the aim is now 0.3 ns. Plain trees for the spare gates' nets,
with eight flops a buffer (35 buffers), cut the spares' clock cells from 176
to 59 where the tree builder had to keep them; where it was free to add to
them it put 162 buffers and copies of its own beside them. In both variants
the tree builder built the functional tree differently, and in both
variants some memories' capture flops left the 0.3 to 0.7 ns window that the
memory inputs allow (``make check-insertion``). Each run changed the clock
tree stage's repair by a thousand cells or more either way, which is more
than any of the changes saves, so none of them fixes the miss at its cause,
and release 1.4 keeps the tree builder's spare trees. The goals stay missed
and open.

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
with the spares (sign-off's power) 173.874 (S14)     90.209 (S15)
without the spares                 173.709           90.098
the spares' power                  0.165             0.111
allowance                          0.25              0.15
================================== ================= =======================

The spares stay inside their power allowance at both sizes; behind closed
gates their flops and trees do not switch in ``func``. The two-lane power goal
of 173.75 mW is still missed by 0.124 mW: without its spares the layout takes
173.709 mW, 0.81 mW more than release 1.3's 172.898 mW (S10) and 0.209 mW over
release 1.2's goal of 173.5 mW. That rise is the larger layout's (more repair
and hold buffers and a larger clock tree, above), not the spares' own.

What was not run
----------------

* The spare flops' reset branch and the spare gates' trees were not timed in a
  metal-only change; release 1.5's ECO stage, which would do so, was not
  built.
* The island placement was judged on the floorplan check and the layout
  picture alone; no ECO used a spare.
