Releases
========

Every release is a commit; its tag names the same commit, but a clone need
not carry tags. Releases 1.6, 1.5, 1.4 and 1.3 were signed off at commits
a8f7608, 3bab40b, 7371455 and 1807e18; their tags ``release-1.6``,
``release-1.5``, ``release-1.4`` and ``release-1.3`` name the later commits
that add the records and documents of each release, and change nothing
else.

============ ============= ========== ==========================================
Release      Tag           Commit     Signed off in
============ ============= ========== ==========================================
1.6          release-1.6   a8f7608    S26 (``menkar_teq``), S27
                                      (``menkar_teq_one_lane``)
1.5          release-1.5   3bab40b    S22 (``menkar_teq``), S23
                                      (``menkar_teq_one_lane``)
1.4          release-1.4   7371455    S20 (``menkar_teq``), S21
                                      (``menkar_teq_one_lane``)
1.3          release-1.3   1807e18    S10 (``menkar_teq``), S13
                                      (``menkar_teq_one_lane``)
1.2          release-1.2   782ac7f    S9
1.1          release-1.1   0d314fd    S7
1.0          release-1.0   aff50a8    S4, S5
============ ============= ========== ==========================================

Release 1.6
-----------

Release 1.6 is a new layout of every layer of both macros, built from RTL in
which the noise estimator and the LLR FIFO are repaired (:doc:`plan`, Noise
variance and reciprocal and Output FIFO). Ports, outlines, pin order and spare
islands are release 1.5's.

What the chip team sees change in both macros:

* Every block's LLRs are scaled by its own noise reciprocal. In release 1.5 a
  full block followed at once by a block of 1 to 14 pairs lost its
  reciprocal (all its LLRs 0 after ``rst_n``), and the last words of a block
  could take the reciprocal of a short block two later.
* Every word stored in the LLR FIFO leaves in consecutive cycles while
  ``llr_ready`` is high, after any stall and around blocks of odd word count.
  In release 1.5 each stall on a continuous carrier cost two or three
  cycles, and one stall cycle in 100 over 60 blocks dropped a block. Without
  back-pressure every word of a continuous carrier now leaves exactly 585
  cycles after its pair, where release 1.5 let the last word of a 255-pair
  block leave after 586.
* ``REVISION`` reads 0x0022 on ``menkar_teq`` and 0x0012 on
  ``menkar_teq_one_lane``. ``STAT_ERRORS`` bit 2 is the high-water flag, as
  in release 1.5, and ``STAT_RECIP`` reads 0 after ``rst_n`` until a block's
  reciprocal is formed (:doc:`interface`).
* All masks change. The LEFs, Liberty views, delivered constraints and pin
  order are written again from the new layouts, and each macro's base
  fingerprint is written again for a later metal-only change.
* Power at the workload is 173.316 mW at two lanes (goal 173.75 mW) and
  90.640 mW at one lane (S24, S25).

Release 1.6 checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - check
     - result
     - run
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, both
       macros in one invocation at commit a8f7608
     - two lanes: SIGNOFF PASS, 31 checks passed (``goals`` 9 of 9, ``record`` 18 of 18, ``rebuilt`` 14 of 14); one lane: SIGNOFF PASS, 31 checks passed (``goals`` 8 of 8, ``record`` 18 of 18, ``rebuilt`` 14 of 14); every project check passed on both layouts
     - S26, S27
   * - record of the moved figures, ``--record`` on the checks that give them
     - ``runs/signoff.csv`` renewed for both macros (commit 22a97bc)
     - S24, S25
   * - the repair's four runs (``short_block``, ``third_short``,
       ``stall_gapless``, ``sparse_stalls``) at both sizes
     - pass on release 1.6's RTL; each fails on release 1.5's RTL with the
       failure its case is written for
     - ``make model``, ``make test-repair-cases``
   * - release 1.2's two-lane goals with the spares' allowance
     - 173.316 mW (at most 173.75), 1,849,670 um2 (at most 1,850,000),
       115,327 placed cells (at most 116,000)
     - S24, S26
   * - the one-lane goals with the spares' allowance
     - 63,160 placed cells (at most 64,750), 1,048,680 um2 (at most
       1,068,000); power 90.640 mW, recorded
     - S25, S27
   * - spares' area, instances and power
     - 2,030 instances, 32,274.5 um2, 0.180 mW at two lanes; 1,136, 18,145.8
       um2, 0.103 mW at one lane
     - ``make spare-census``, ``make spare-power``
   * - base fingerprint
     - written again from the new layouts; the clean clone's layouts match it
       (24 of 24 figures at both sizes)
     - ``make fingerprint-check``

Release 1.6 known limits
~~~~~~~~~~~~~~~~~~~~~~~~

* The two-lane goals are met by small margins (330 um2, 0.43 mW and 673
  placed instances).
* The four runs of the repair are extra-bench runs, so sign-off runs them on
  the RTL and not on the netlists; the netlists rest on the equivalence
  proofs for these cases.
* ``make test-sdc`` fails on the delivered SDCs, because it counts the
  timer's warning on the spare gates' case analysis as a problem
  (:doc:`integration`, Views). It is not part of sign-off or CI.
* The release 1.5 limits on the opened spare gate, its equivalence proofs
  from both resets and the spare island named in the crossing lists no longer
  apply, since no spare cell is used. The other limits of releases 1.5 and 1.4
  below stand.

Release 1.5
-----------

Release 1.5 is metal revision 1 of both macros: release 1.4's routed layouts
(commit 7371455) with a change in the metal and via layers alone
(:doc:`plan`, Spare cells and metal-only changes). Every cell, its place and
orientation, the fill, the power grid and the layers below Metal1 are release
1.4's, as are the outlines, pins, pin order and LEFs.

What the chip team sees change in both macros:

* ``STAT_ERRORS`` bit 2 is the LLR FIFO's high-water flag: set at any ``clk``
  edge with fewer than 256 words free, copied and cleared by each status
  snapshot with a set in the snapshot's cycle kept; ``rst_n`` clears the live
  flag, and its snapshot copy clears with the other snapshot registers
  (:doc:`interface`, High-water flag). On a continuous carrier at full rate
  the flag is set in every block, since the FIFO's word total counts the words
  that a pass-2 start reserves.
* ``REVISION`` reads 0x0021 on ``menkar_teq`` and 0x0011 on
  ``menkar_teq_one_lane``.
* The flops behind one spare clock gate of each macro (``spare_gate_pass2``)
  now see the clock, which costs power: 1.305 mW at two lanes (172.644 mW, goal 173.75 mW) and 0.577 mW at one lane
  (90.910 mW).
* The Liberty views and the delivered constraints are written again from the
  changed layouts; the LEFs and pin orders equal release 1.4's.
* Masks: only the metal and via layers differ from release 1.4; the layers
  below Metal1 match release 1.4's fingerprint.

Release 1.5 checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - check
     - result
     - run
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, both
       macros in one invocation at commit 3bab40b
     - two lanes: SIGNOFF PASS, 32 checks passed (``frozen`` 5 of 5, ``goals``
       9 of 9, ``record`` 18 of 18, ``rebuilt`` 14 of 14); one lane: SIGNOFF
       PASS, 32 checks passed (``frozen`` 5 of 5, ``goals`` 8 of 8,
       ``record`` 18 of 18, ``rebuilt`` 14 of 14); every project check passed
       on both layouts
     - S22, S23
   * - base layers, pins, pin order, outline and ports against release 1.4's
       routed DEF (sign-off's ``[frozen]``)
     - 5 of 5 at both sizes: 0 cells removed, resized or moved; 26 and 24 nets
       rerouted; ``cells_added`` reads 1, a tie cell that the base's netlist
       lists with no connection (``runs/metal_eco.rst``)
     - S22, S23 ``frozen``
   * - the final netlists against release 1.5's RTL
     - sign-off's ``equiv`` and ``rtl``; the project's proof from both resets
       equivalent at both sizes
     - S22, S23; ``make equiv``
   * - the rebuilt base and the changed layout against release 1.4's
       fingerprint
     - 24 of 24 figures at both sizes, each time
     - ``make gds``, ``make fingerprint-check``
   * - the new paths in both modes at three corners
     - all met; worst setup 3.370 ns (two lanes, recovery of the moved
       reset, slow) and worst hold 0.219 ns (one lane, flag ``D``, fast)
     - ``make metal-paths``
   * - ``test=high_water`` at both sizes
     - fails on release 1.4's RTL, passes on release 1.5's RTL and on the
       changed netlists (sign-off's gate-level runs)
     - S22, S23 ``bench``, ``gatesim``

Release 1.5 known limits
~~~~~~~~~~~~~~~~~~~~~~~~

* The chip-level bench cannot place a flag set at exactly the edge that takes
  a snapshot. At the tag that case rested on the equivalence proofs and on the
  RTL's code. Commit d58460f, after the tag, adds a unit bench of the status
  unit that places it on the RTL (``make flag-edge``, 136 checks passed) and
  sees it fail on a copy whose snapshot always clears the flag; the changed
  netlists still rest on the equivalence proofs (``runs/metal_eco.rst``).
* CI on a fresh clone of the tagged commit 50ef690 passed in 16 min 58 s with
  nothing else running (``runs/ci.rst``).
* The project's equivalence proof of the changed netlists starts from both
  resets, where release 1.4's start from any state, because the opened spare
  gate's enable latch has no reset.
* The limits of release 1.4 below stand.

Release 1.4
-----------

Release 1.4 is the base revision of both macros for changes made in the metal
and via layers alone (:doc:`plan`, Spare cells and metal-only changes). Its
function, ports, outlines, memory places, pins and pin order are release
1.3's.

What the chip team sees change in both macros:

* ``REVISION`` at 0x1E reads the metal revision, 0, in [3:0] and the lane
  count in [5:4]: 0x0020 on ``menkar_teq`` and 0x0010 on
  ``menkar_teq_one_lane`` (:doc:`interface`, Register map). Addresses 0x1C and
  0x1D stay unmapped. Software tells the two sizes apart by this register,
  since both read the same ``ID``.
* The layouts hold spare cells, all named ``spare_*``: an island of 15 cells
  and four tie cells in every 200 um tile (96 and 54 islands), and one spare
  clock gate for each band that holds islands (six and eight). The spare
  flops sit on the scan chains, so the chains are 192 and 108 flops longer:
  the ``clk`` chains of ``menkar_teq`` hold 1,876 or 1,877 flops and its
  ``reg_clk`` chain 354, and those of ``menkar_teq_one_lane`` 1,095 or 1,096
  and 344. Test programs must take the new chain lengths.
* The LEFs differ from release 1.3's in their antenna figures only; the pin
  order views are unchanged. The Liberty views and the delivered constraints
  are written again from the new layouts, and the constraints set the spare
  gates' enables to 1 by case analysis.
* Each macro's base fingerprint, ``views/MACRO/base.fingerprint`` with its
  component list, records the placed cells and the layers below Metal1 that a
  metal-only change must keep. ``make fingerprint-check`` compares a rebuilt
  layout with it.

Release 1.4 checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - check
     - result
     - run
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, both
       macros in one invocation at commit 7371455
     - two lanes: SIGNOFF PASS, 31 checks passed (``goals`` 9 of 9, ``record``
       18 of 18, ``rebuilt`` 14 of 14); one lane: SIGNOFF PASS, 31 checks
       passed (``goals`` 8 of 8, ``record`` 18 of 18, ``rebuilt`` 14 of 14);
       every project check passed on both layouts
     - S20, S21
   * - the first release 1.4 layouts, the same command at commit 27a483c
     - two lanes: SIGNOFF FAIL on ``goals`` alone (power, cell area and placed
       instances); one lane: SIGNOFF PASS
     - S16, S17
   * - record of the moved figures, ``--record`` on the checks that give them
     - ``runs/signoff.csv`` renewed for both macros (commit 7371455)
     - S18, S19
   * - release 1.2's two-lane goals with the spares' allowance
     - power 171.340 mW (at most 173.75), cell area 1,839,279 um2 (at most
       1,850,000), 114,646 placed cells (at most 116,000): all met, after the
       first layout missed all three (S14, S16) and the cause was fixed in the
       flow (``runs/spares.rst``)
     - S18, S20
   * - the one-lane goals with the spares' allowance
     - 62,886 placed cells (at most 64,750), 1,043,171 um2 (at most
       1,068,000); power 90.333 mW, recorded
     - S19, S21
   * - spare islands by the tile rule, their contents and reach
     - 96 of 96 and 54 of 54 tiles; farthest logic flop 156.9 and 148.6 um;
       fails on a layout with one island taken out
     - ``make check-floorplan``, ``tests/checks/test_floorplan.py``
   * - scan through every chain with the spares in it
     - 8 of 8 chains at each size
     - ``make check-scan``
   * - clock insertion with the spare gates
     - 2.362 and 1.856 ns (spare flops 2.174 and 1.735 ns), at most 2.7 ns
     - ``make check-insertion``
   * - spares' area, instances and power
     - 2,048 instances, 32,603 um2, 0.192 mW at two lanes; 1,133, 18,102 um2,
       0.105 mW at one lane (allowances 2,000, 30,000 um2, 0.25 mW and 1,450,
       22,000 um2, 0.15 mW)
     - ``make spare-census``, ``make spare-power``
   * - base fingerprint
     - written for both layouts; the rebuilt layouts of the clean clone match
       it (24 of 24 figures); fails on a layout with one cell moved
     - ``make fingerprint-check``, ``tests/checks/test_fingerprint.py``
   * - ``REVISION``
     - reads 0x0020 and 0x0010; the final netlists proved equal to the RTL
     - ``test=revision``, ``make equiv``
   * - two-lane congestion by placement regions
     - three regions, each over 42,000 tracks; without regions 1,990 tracks
       on the release layout (2,662 on the first), aim 292, detailed route
       clean
     - record ``congestion``
   * - CI from a clean clone, empty ``HOME``
     - passed in 18 min 44 s beside S16 and S17
     - ``runs/ci.rst``

Release 1.4 known limits
~~~~~~~~~~~~~~~~~~~~~~~~

* The spares take 48 instances and 2,603 um2 more than their allowance at two
  lanes, inside the goals, which are totals (``runs/spares.rst``).
* The two-lane global route ends 1,990 tracks over, against the aim of 292,
  after three placement-region attempts on the first layout
  (``runs/congestion.rst``); the detailed route is clean.
* No metal-only change is made in this release; release 1.5 makes the first.
* The spare flops are timed as if their gates were open, in every mode.
* The limits of release 1.3 below stand, but for those that this release
  replaces.

Release 1.3
-----------

Release 1.3 makes the lane count a parameter of the core and hands over two
macros from the same RTL: ``menkar_teq``, the two-lane macro of the four-copy
row and the design of record, and ``menkar_teq_one_lane``, the one-lane
derivative for carriers up to 160 Msym/s. Each has its own top module,
design file, layout settings, sign-off configuration, views and records.

Releases 1.0 to 1.2 say that "the plan's ``LANES`` parameter is built only
at 2". Their RTL had no such parameter: the two lanes were written out as
separate instances, so that sentence described a parameter that the RTL did
not have. Release 1.3's RTL has it (:doc:`plan`, Lane count).

What the chip team sees change in ``menkar_teq``:

* Function and ports are release 1.2's. At two lanes the RTL is proved equal
  to release 1.2's by the equivalence tool (``make equiv-release``, record
  ``one_lane``). The power-up dependence found in release 1.2's side-by-side
  run was the testbench's, not the design's (record ``powerup``), so no reset
  value changed.
* Instance names of the per-lane units follow the lane loop:
  ``g_lane[N].u_demap_pass1`` where release 1.2 had ``u_demap_pass1_laneN``,
  and so on for each per-lane unit.
* Outline, memory places, pins, pin order, LEF obstructions and TopMetal1
  straps are release 1.2's. The LEF differs only in its antenna figures.
* The layout was built again (record ``lane_rebuild``). The clock arrives
  later: the mean ``clk`` arrival at the registers is 2.098 ns late at the slow
  corner where it was 1.861 ns, and the latest register sees its clock at
  2.365 ns where it saw 2.162 ns, so the port budgets of the delivered SDCs
  and the Liberty arcs move with it.
* Power at the workload is 172.9 mW (release 1.2: 172.6), the cell area
  1,818,920 um2 (1,818,746) and the placed cells 113,772 (113,686), within
  release 1.2's goals, which the configuration keeps.

``menkar_teq_one_lane`` is new: 1,207.2 x 1,810.62 um, the same port names
with 24-bit samples and 30-bit LLR words, the same register map, chain and
scan ports, and pins on the same edges and layers as the two-lane macro
(:doc:`interface`, One-lane macro). Its views are in
``views/menkar_teq_one_lane/``.

Both macros' views are made as release 1.0's below describes, each from its
own layout, by ``make TOP=MACRO views`` into its build folder (``build/views``
and ``build/one_lane/views``) and copied by ``make TOP=MACRO views-commit``
into ``views/MACRO/`` with a manifest of every view built. Each Liberty view
is written in a timing session of its own, one mode and corner at a time.

Release 1.3 checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - check
     - result
     - run
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, two lanes
     - SIGNOFF PASS, 31 checks passed (``goals`` 9 of 9, ``record`` 18 of 18,
       ``rebuilt`` 14 of 14), and every project check passed
     - S10
   * - the same, one lane
     - S11 failed ``rtl`` (renamed valid-pipeline registers) and
       ``record`` (a missing row); with the ``[[retimed]]`` entry and S12's
       record, S13 gave SIGNOFF PASS, 31 checks passed (``goals`` 8 of 8,
       ``record`` 18 of 18, ``rebuilt`` 14 of 14), and every project check
       passed
     - S11, S12, S13
   * - release 1.2's goals on the two-lane macro
     - power 172.90 mW (at most 173.5), cell area 1,818,920 um2 (at most
       1,820,000), 113,772 placed cells (at most 114,000); ties 1,739 (1,500,
       pending)
     - S10
   * - two-lane RTL against release 1.2's RTL
     - equivalent (``make equiv-release``)
     - record ``one_lane``
   * - ``make powerup`` at each size
     - 42 of 42 and 40 of 40 runs from random power-up states on two seeds;
       fails on a planted register without its reset
     - CI, record ``powerup``
   * - releases 1.0 to 1.2 from their commits
     - a clone at 782ac7f built release 1.2's ``6_final.def`` and
       ``6_final.odb`` byte for byte (record ``lane_rebuild``); a clone at
       0d314fd ran ``make eco`` and built release 1.0's ``5_eco.odb`` and
       ``6_final.odb`` and the ECO's ``6_final.odb`` byte for byte; no sign-off
       was run on them
     - this release
   * - CI from a clean clone, empty ``HOME``
     - passed in 13 min 44 s on an idle machine, and in 31 min 15 s beside
       S10
     - ``runs/ci.rst``

Release 1.3 known limits
~~~~~~~~~~~~~~~~~~~~~~~~

* The two-lane layout's global route ends with 2,006 tracks over on 1,405
  gcell edges, most of them in the soft-symbol row's opening, against
  release 1.2's 292. The detailed route is clean. The cause is that both
  lanes' pass-2 units now straddle the soft row; no fix was tried (record
  ``lane_rebuild``).
* The two-lane margins to release 1.2's goals are thin: 0.60 mW of power,
  1,080 um2 of cell area and 228 placed cells. They rest on how the layout
  falls, not on a change made for them.
* The lane loop synthesizes to 277 more cells at two lanes than release 1.2's
  RTL with the same script; the cause was not found.
* The tie target of 1,500 stays pending at 1,739 ties, for the reason given
  under release 1.2.
* Mutants 6 and 95 survive at two lanes, and 10, 18 and 105 at one lane. All
  five are reasoned equivalent at the ports; none is proved (record
  ``mutants``).
* The power-up check runs the RTL from random states on two seeds; the
  netlists are not run from random states beyond sign-off's ``gatesim``.
* The kit's extra DRC rules and density were not run on either macro.
* At one lane mutants 4 and 27 survive the release runs, where the extra
  bench does not count; its ``reset_in_pass1`` and ``ring_threshold`` kill
  them otherwise. 26 of 30 were caught, against the bar of 85%.
* The one-lane goals on placed cells and cell area come from its own first
  layout plus 2%, and it has no power goal.
* The one-lane macro was signed off in a run of its own after its first
  release run failed; ``make signoff`` from one clean checkout did not pass
  both macros in one invocation (``runs/signoff.rst``, S10 to S13).
* CI took 13 min 44 s on an idle machine and 31 min 15 s on a loaded one.

Release 1.2
-----------

Release 1.2 has release 1.1's function and ports, and recovers area and power
that release 1.1's layout spent (record ``recovery`` in ``runs/``). Its RTL
is release 1.1's folded into ``rtl/`` with 25 clock gates on register groups
that load in few cycles (:doc:`plan`, Clock gating). Its layout is built from
scratch by the main flow, with shared ties, a balanced scan-enable tree, the
memories' launch registers anchored at their pins, placement that swells
cells where routes crowd, 0.75 ns of data slew, and a post-route ECO that
repairs hold to 0.075 ns in up to two rounds. The testbench is release 1.1's,
now locked.

What the chip team sees change:

* The outline, pins, pin order, LEF obstructions and TopMetal1 straps are
  those of release 1.1. The LEF differs only in its antenna figures.
* Power at the workload drops from 182.7 mW to 172.6 mW, and the cell area
  from 1,920,036 to 1,818,746 um2.
* The Liberty views and delivered SDCs move with the new layout's timing.

Release 1.2 checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - check
     - result
     - run
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout (see
       the README on the fast-forward)
     - SIGNOFF PASS, 31 checks passed (``goals`` 9 of 9, ``record`` 18 of 18
       against S8, ``rebuilt`` 14 of 14), and every project check passed
     - S9
   * - ``signoff run --record``
     - SIGNOFF PASS, 30 checks; ``runs/signoff.csv`` renewed
     - S8
   * - release 1.2 goals
     - power 172.57 mW (at most 173.5), cell area 1,818,746 um2 (at most
       1,820,000), 113,686 placed cells (at most 114,000); ties 1,733 (1,500,
       pending)
     - S9, record ``recovery``
   * - ``make check-views``
     - 2,640 arcs in each mode, worst 2.6% (``rsp_out_rdata[11]``, early,
       slow)
     - S9
   * - ``make check-abstract-route`` and ``make test-abstract-route``
     - 762 nets routed clean on four abutted copies; the planted buried pin
       fails the check
     - S9
   * - ``make check-pinmatch``
     - 94 of 94, pin order unchanged, worst chain pair 1.316 ns of 24.81 ns
     - S9
   * - releases 1.0 and 1.1 from their tags
     - a clone at ``release-1.1`` ran ``make eco`` and built 1.0's and the
       ECO's final databases byte for byte as handed over
     - this release
   * - CI from a clean clone, empty ``HOME``
     - passed in 14 min 50 s beside S9
     - ``runs/ci.rst``

Release 1.2 known limits
~~~~~~~~~~~~~~~~~~~~~~~~

* The tie cells number 1,733 against the target of 1,500. The kit's fanout
  limit of 8 allows no fewer than 1,602 ties for the 12,806 constant pins
  (131 low and 1,471 high), so the target cannot be met within it (record
  ``recovery``).
* The ECO's fast hold read up to 0.064 ns above sign-off's on scan hops into
  gated trees; the cause was not found, and the ECO aims 0.075 ns to cover it.
* Margins to the size and area goals are thin: 314 placed cells and
  1,254 um2.
* Two mutants of the draw on the gated RTL survive, none proved (record
  ``mutants``).
* The six extra-bench runs are not run on the netlists, and not at a release.
* The kit's extra DRC rules and density were not run, as for releases 1.0 and
  1.1. The plan's ``LANES`` parameter is built only at 2.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO. The commit and snapshot
handshakes between the two clock domains now hold at any ratio of the two
clocks, with ``clk`` stopped for any time, and with either reset at any moment
of a commit or snapshot (:doc:`interface`, Resets). The change was made as a
block team makes a change after a release: the RTL and testbench change is a
patch in ``eco/``, and ``make eco`` brings it into release 1.0's routed
database as a scripted stage, with its own sign-off configuration
(``signoff/menkar_teq_eco.toml``) that includes the same locked limits and
keeps ports, pins, pin order, outline, placement and clock tree of 1.0. The
record is ``eco`` in ``runs/``.

What the chip team sees change:

* ``COMMIT`` and ``SNAPSHOT`` bit 1 is set for the whole handshake, and a
  ``reg_rst_n`` alone no longer ends a commit or snapshot that has started.
* Liberty views of the ``shift`` mode at the three corners
  (``menkar_teq_shift_CORNER.lib``), for the chip's scan timing.
* The LEF's obstructions cover Metal1 to Metal5 over the whole die. Pins,
  size and the TopMetal1 straps are byte for byte those of release 1.0, and the
  pin order is unchanged.
* The Liberty views and delivered SDCs move by a few picoseconds.

Release 1.0's layout is still built by ``make gds`` on this branch, because
``rtl/`` and the 1.0 flow did not change. Its views and notes are those of
the tag ``release-1.0`` (``git checkout release-1.0``, then ``make signoff``).

The views of release 1.1 are made and checked as those of release 1.0 below,
from the ECO'd layout in ``build/eco/flow`` by ``make eco-views``, and the
committed text views in ``views/`` are release 1.1's. The six Liberty views
(two modes, three corners) are each written in a session of their own.

Release 1.1 checks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - check
     - result
     - run
   * - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of e35d006
     - SIGNOFF PASS for the ECO's configuration (32 checks, ``frozen``,
       ``goals``, ``rebuilt`` and ``record`` among them) and for release 1.0's
       (30 checks), and every project check passed on the ECO'd layout
     - S7
   * - the seven handshake runs
     - fail on release 1.0's RTL, pass on the patched RTL
     - record ``eco``
   * - LEF and pin order against release 1.0
     - pin order unchanged; LEF unchanged above its obstructions, which now
       cover Metal1 to Metal5 (``make compare-abstract`` between the views of
       the 1.0 and the ECO'd layout shows no difference)
     - record ``eco``
   * - ``make eco-check-views``
     - 2,640 arcs in each mode, worst 2.1% (``cmd_out_req``, early, slow)
     - S7
   * - CI from a clean clone, empty ``HOME``
     - passed in 22 min 28 s beside S7
     - ``runs/ci.rst``

Release 1.1 known limits
~~~~~~~~~~~~~~~~~~~~~~~~

* Four mutants of the ECO's draw survive the testbench, none proved (record
  ``mutants``).
* The handshake runs form an extra bench, which sign-off runs in coverage and
  mutants but not on the netlists, and not at a release. ``make eco-model``
  runs them on the patched RTL.
* A reset asserted within a setup time of the edge that loads a held register
  leaves that load undefined, as the specification states; not simulated.
* No chip-level route to the pins under the full obstructions was tried.
* The kit's extra DRC rules and density were not run, as for release 1.0.
* The plan's ``LANES`` parameter is built only at 2.

Release 1.0
-----------

Release 1.0 hands ``menkar_teq`` to the chip that places four copies in an
abutted east-west row. It is commit aff50a8, tagged ``release-1.0``, with the
layout of record ``closure`` in ``runs/``. That layout was built from a clean
checkout by ``make signoff`` and signed off in run S4, and judged again with
the release bars in run S5 at the release commit (``runs/signoff.rst``). The
notes for the chip team are in :doc:`integration`.

Contents
~~~~~~~~

``make views`` writes every view into ``build/views`` from the routed layout,
and ``make views-commit`` copies the text views into ``views/``. Sign-off's
``rebuilt`` check requires the committed text views to equal the ones built
from the layout under judgement, so the committed views belong to the signed
layout.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - view
     - kept in
     - made and checked by
   * - GDS (``menkar_teq.gds``)
     - ``build/views``
     - the flow's merged GDS; sign-off's ``drc`` and ``lvs`` judge the same file
   * - LEF (``menkar_teq.lef``)
     - ``views/``
     - the layout tool's abstract with the TopMetal1 straps as drawn; ``make check-lef`` compares it with the routed DEF
   * - Liberty at slow, typical and fast (``menkar_teq_CORNER.lib``)
     - ``views/``
     - a timing model of the routed macro at each corner, one session a corner; ``make check-views`` compares every boundary arc with flat timing, ``make check-lib`` the contents
   * - netlist (``menkar_teq.v``)
     - ``build/views``
     - the final scan-inserted netlist without fill; ``make equiv`` proves the same database equal to the RTL
   * - SPEF at three corners (``menkar_teq_CORNER.spef``)
     - ``build/views``
     - extraction of the routed macro, the capacitance scaled by 1.12 and 0.88 as sign-off scales it
   * - SDC of ``func`` and ``shift`` at each corner (``menkar_teq_MODE_CORNER.sdc``)
     - ``views/``
     - the mode's constraints with the port budgets written as numbers from the measured clock arrival; ``make test-sdc`` and ``make compare-sdc``
   * - pin order (``pin_order.csv``)
     - ``views/``
     - written from the routed DEF; ``make check-pinmatch`` checks the abutment pairs
   * - manifest (``manifest.txt``)
     - ``build/views``
     - size and SHA-256 of every file above

The netlist, the SPEF and the GDS are not committed because of their size.
The clean checkout of run S4 built the same routed database byte for byte,
and its manifest equals that of the working tree in every file but the GDS.
The two GDS files have the same size and differ only in the date fields of
the library and cell headers (2,904 bytes).

Release checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - check
     - result
     - run
   * - ``make signoff`` from a clean checkout
     - SIGNOFF PASS with 30 checks passed, and every project check passed
     - S4
   * - ``signoff run signoff/menkar_teq.toml --release``
     - SIGNOFF PASS, 31 checks passed, ``record`` within 2% of S4
     - S5
   * - ``make model`` (cases from the model, then every testbench run)
     - the cases written again from the model with no change, then 15 of 15 bench items
     - S4, and again at aff50a8
   * - ``make check-pinmatch``
     - 94 of 94, worst chain pair 1.149 ns of 24.81 ns
     - S4, and again at aff50a8

Known limits
~~~~~~~~~~~~

* The kit's extra DRC rules are not run (``[decks] extra_rules = false`` in
  the sign-off configuration), because they take over an hour on a die of this
  size. The main deck runs in full and finds nothing. Density was not checked.
* The plan's ``LANES`` parameter is built only at its planned value of 2.
* Sign-off's comparison of the final netlist with the RTL is not a full
  proof: 2,610 of 41,905 compare points rest on 20,000 random cycles (run S5).
  The project's own equivalence check (``make equiv``) proved the same layout
  equal to the RTL with ``scan_en`` and ``test_mode`` at 0 (run S4).
* Three mutants of the sign-off draw survive the testbench (a shadow
  register's clock gate on the inverted clock, a per-pair parity latch and a
  ``teq_points`` reload step). Reasoning says that none can change an output
  under the specified clocks, but the equivalence checker could not prove it
  within 30 minutes (record ``mutants``).
* The held shadow bus of the register file is safe during a ``reg_rst_n``
  pulse only because of the ratio of the two clock periods (record
  ``mutants``).
* No Liberty view is written for the ``shift`` mode. The Liberty views'
  minimum period, pulse width and insertion delay figures are not compared with
  flat timing, and whether the insertion delay carries the derates was not
  checked.
* The Liberty clock-to-output arcs read up to 2.1% earlier than flat timing
  (record ``views``), within the 5% that the arc check allows.
* The delivered SDCs were compared with the mode constraints in our own timer,
  not with a sign-off run of the chip.
