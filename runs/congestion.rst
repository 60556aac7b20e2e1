Two-lane congestion by placement regions
========================================

Release 1.3's two-lane global route ended 2,006 tracks over on 1,405 gcell
edges, most of it in the soft-symbol row's opening between T0 and T1, because
both lanes' pass-2 units straddled the row (record ``lane_rebuild``). The aim
of release 1.4 was at most release 1.2's 292 tracks, with the detailed route
clean, by keeping each lane's pass-2 units on one side of the soft row with
placement regions drawn from the data flow. Three attempts missed it, each by
far more than the layout without regions, so release 1.4 routes without unit
regions and the item stays open with the figures below.

How a region is drawn
---------------------

``flow/regions.tcl`` holds the mechanism, and ``unit_regions`` in the layout
plan lists the regions. A region spans the core's width from one memory row's
halo to another's. It holds the registers of the named units and every cell
all of whose loads already lie in the region, found by walking back from the
registers, so that the logic feeding a unit goes with it. The router's
placement regions are exclusive: it admits no other cell inside one (its
message GPL-9040), so a region of a whole band moves every other cell of the
band out of it.

The cone sizes that the walk found on the release 1.4 netlist were about
215,000 um2 a lane for the regenerator, 165,000 um2 for the pass-2 demapper,
188,000 um2 for the pass-1 demapper and 76,000 um2 for the LLR scaler.

Attempts
--------

All three ran on the release 1.4 netlist with the spare islands, at eight
threads, from placement to global route. The logs of attempts 1 and 2 were
lost with the machine that ran them and their figures are those that their
logs printed at the time; attempt 3's logs were read in full.

=========== ============================================ ============ ======================
Attempt     Region                                       Placed WNS   Global-route overflow
=========== ============================================ ============ ======================
1           lane 1's regenerator in the register band    not read     42,325 tracks
2           both lanes' regenerators and pass-2          -2.34 ns     50,518 tracks
            demappers north of the soft row, a 190 um
            strip under the LLR rows left out
3           both lanes' regenerators, pass-2 demappers   -3.41 ns     over 145,000 tracks on
            and LLR scalers and the pass-2 point                      47,000 edges; the router
            generator in the whole pass-2 band                        stopped (GRT-0116)
            (62,826 cells, 949,989 um2, 66.6% of the
            design area)
none        release 1.4 as built                         -0.51 ns     2,662 tracks on 1,580
                                                                      edges
=========== ============================================ ============ ======================

Attempt 1 kept lane 1's regenerator south of the row, so that one lane's
pass-2 units crossed the row once at the regenerator's output. The region took
the register band's rows, whose other cells (the register file, the chain and
the port registers of the control chain) had to leave, and the wires between
them and their pins then crossed the band.

Attempt 2 put both lanes' pass-2 units north of the row, where they all start
from the soft memories' data. The region covered the pass-2 band but a strip
for the scalers and the FIFO, and every other cell of the band, 200,000 um2 of
shared logic, went south across the row.

Attempt 3 drew the region round the whole pass-2 data flow, from the soft
memories' capture to the LLR scalers. The router's own message names the
limit: 6,710 nets had to cross the region's edge from (0, 1044) to
(1580, 2066.4) um where the router counted 2,476 tracks.

Each attempt moved the crossing from the soft row's opening to the region's
edge and made it larger, because an exclusive region is a wall for every cell
that is not in it. A region that kept only some of a band's cells would need a
non-exclusive kind that the router does not offer, and the pass-2 band has
no room for the pass-2 units with the rest of its logic: its rows hold about
1,016,000 um2 of cells at the placer's density, and the pass-2 units alone are
about 900,000 um2 at two lanes. The outline is frozen since release 1.2, so a
larger band is not open to this release.

Release 1.4 without regions
---------------------------

``make band-census`` on release 1.4's placed layout, against release 1.3's
census in record ``lane_rebuild``:

=============================== ================== ==================
Unit, area south / north (um2)  release 1.3        release 1.4
=============================== ================== ==================
pass-2 demapper, lane 0         20,261 / 69,967    14,923 / 75,278
pass-2 demapper, lane 1         28,640 / 60,296    16,067 / 72,895
regenerator, lane 0             22,168 / 68,102    32,340 / 57,941
regenerator, lane 1             20,517 / 69,384    34,428 / 55,463
all cells                       749,073 /          762,594 /
                                1,004,429          1,015,963
nets across the soft row        812                845
=============================== ================== ==================

Global routing of release 1.4 ends 2,662 tracks over on 1,580 edges. Its
congestion report lists 2,661 tracks of overflow, 1,741 of them in the gcells
from 400 to 800 um in x and 1,000 to 1,200 um in y, the soft row's opening,
as in release 1.3. The spare islands of the two tiles there stand above and
below the opening, since the flow places no island under the opening's
density cap. The detailed route is clean (0 violations, 0 antenna
violations).

Open: the aim of 292 tracks is missed. The best figure is the layout without
regions, 2,662 tracks, and the limit is the exclusive placement region
together with the pass-2 band's room, as above.
