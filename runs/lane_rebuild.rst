Two-lane layout from the lane loop
==================================

Release 1.3's two-lane macro is built by the main flow from the RTL with
``LANES`` as the core's parameter, proved equal at two lanes to release 1.2's
RTL (record ``one_lane``), with the flow's mended timing setup and the ECO's
hold aim of 0.02 ns (record ``hold_correlation``). Outline, memory places,
pins and pin order are release 1.2's, and the committed LEF differs from
release 1.2's in its antenna figures only.

This record compares that layout with release 1.2's. Both were built in this
session at eight threads: release 1.2's in a clone of commit 782ac7f with
``make gds``, which gave release 1.2's ``6_final.def`` and ``6_final.odb``
byte for byte (MD5 ``2a3eaea5...`` and ``3ee1e2dc...``, as in run S9), and
release 1.3's with ``make gds`` on the main branch (``6_final.def`` MD5
``426327f9...``, the same as an earlier build of the same commits, so the
flow repeats at a fixed thread count).

Flow figures
------------

The figures come from each build's ``reports/6_final_cells.rpt``,
``reports/5_gate.rpt``, ``reports/4_cts_latency.rpt`` and the logs of the
route and ECO stages. The gate's slacks are the flow's own readings; release
1.2's was taken on its flow's extraction, before vias were priced at the
LEF's resistance.

=================================== ================ ================
Figure                              release 1.2      release 1.3
=================================== ================ ================
synthesized cells (sign-off)        98,366 (S8)      98,643
logic gates                         83,172           83,705
flops                               13,307           13,299
ties                                1,733            1,739
clock tree buffers                  3,421            3,459
repair buffers                      10,393           10,991
hold buffers                        1,612            531
placed cells                        113,686          113,772
cell area (um2)                     1,818,746        1,818,920
cells added by the ECO              1,301            279
tree latency of ``clk``, estimate   0.61 to 2.05 ns  0.68 to 2.31 ns
global-route overflow               292 on 168       2,006 on 1,405
vias                                870,243          847,037
gate: slow setup, fast hold         +0.425, +0.093   +0.309, +0.059
=================================== ================ ================

The hold aim of 0.02 ns takes 1,081 hold buffers and 9,119 um2 off release
1.2's layout. The ECO's setup repair at its aim of 0.6 ns, which now reads
the slower vias, and the lane loop's 277 more synthesized cells add 598
repair buffers (4,696 um2) and 533 logic gates (4,371 um2), and the clock
tree 690 um2 more while the flops take 506 um2 less. The cell area ends 174 um2
above release 1.2's and 1,080 um2 under the goal of 1,820,000 um2, and the
placed cells 228 under the goal of 114,000. These margins are thinner than
release 1.2's (1,254 um2 and 314 cells) and rest on how the layout falls,
not on a change made for them: on release 1.2's netlist the same flow ended
at 1,825,571 um2, over the goal (record ``hold_correlation``).

Global-route overflow
---------------------

Release 1.2's layout ended global routing with 292 tracks over on 168 gcell
edges, and its record set "under 490 tracks" beside the sign-off goals.
Release 1.3's ends with 2,006 tracks on 1,405 edges. The detailed route
cleared it (0 violations), but the project's figure of release 1.2 is
missed. The global router's congestion report puts 1,414 of the 2,009
tracks that it lists to the gcells from 400 to 800 um in x and 1,000 to
1,200 um in y: the opening of the soft-symbol row between T0 and T1 (426.7 to 716.2 um),
through which every wire between the pass-2 band and the south half passes
but for the die's margins and the 20 um gap between T1 and T2.

``make band-census`` counts the cell area of each unit south and north of the
soft row on the placed layout, and the nets with pins on both sides. Release
1.2's census was taken with ``CENSUS_DB`` on its build from commit 782ac7f.

=============================== ================== ==================
Unit, area south / north (um2)  release 1.2        release 1.3
=============================== ================== ==================
pass-2 demapper, lane 0         127 / 90,081       20,261 / 69,967
pass-2 demapper, lane 1         32,006 / 56,943    28,640 / 60,296
regenerator, lane 0             4,953 / 85,324     22,168 / 68,102
regenerator, lane 1             33,788 / 56,105    20,517 / 69,384
all cells                       741,384 /          749,073 /
                                1,008,453          1,004,429
nets across the soft row        693                812
=============================== ================== ==================

The pass-2 band north of the soft row is filled near placement's target
density of 70%, so about 90,000 um2 of the pass-2 units spill south of the
row in both layouts. In release 1.2 the spill was one lane's demapper and
regenerator; in release 1.3 both lanes' units straddle the row, so 119 more
nets cross it, nearly all of them inside the pass-2 units and their repair
buffers. The flow of release 1.3 places release 1.2's netlist as release
1.2's flow did (records ``one_lane``, Flow for both macros, and
``hold_correlation``, where the layouts agree up to the tree stage), so the
change comes from the netlist: its 277 more cells and its new names move
global placement's result.

No fix was tried. A fix at this cause keeps each lane's pass-2 units on one
side of the soft row, for example a placement region for one lane's units
south of the row, and it needs a new layout, a new whole sign-off run and
the thin margins above judged again. The item stays open with these figures.

Clock insertion
---------------

The latest ``clk`` register sees its clock at 2.365 ns by ``make
check-insertion`` (release 1.2: 2.162 ns), under the limit of 2.7 ns, and
every memory's capture flops lie 0.392 to 0.569 ns behind its clock pin. The
tree's own estimate rose from 2.05 to 2.31 ns at the same stage, before any
routing, so the rise is the tree built for the new placement and not the
extraction. The delivered SDCs count the port budgets from the mean clock
arrival, which moved from 1.861 to 2.098 ns late at the slow corner, so the
ports' budgets move by the same amount (``views/menkar_teq``).
