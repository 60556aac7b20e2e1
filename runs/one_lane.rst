One-lane macro
==============

``menkar_teq_one_lane`` is the core with ``LANES`` = 1 (RTL at commit
b116b1a, ``design_one_lane.json``). Its nine memories are four 256x32 sample
banks, three 256x16 soft banks and two 256x32 LLR banks.

First synthesis
---------------

We synthesized the one-lane top once with the project's synthesis script and
the settings of the two-lane macro (slow corner, registers kept by name, flops
on the scan swap's twin), at four threads, and once more with every module
kept for the counts by module:

.. code-block:: sh

   make DESIGN=design_one_lane.json THREADS=4 FLOW_OUT=build/one_lane_synth synth
   make DESIGN=design_one_lane.json THREADS=4 SYNTH_REPORT=build/one_lane_synth/by_module synth-report

The flat netlist has 53,535 cells, 7,902 of them registers, and 1,200,948 um2
of area with the nine memories, of which the memories take 381,312 um2. The
counts include buffers, ties and the 46 clock gates. Against the estimate of
about 52,000 cells that is 1.03 times as many (1,535 over). By the synthesis
estimate of the layout the 6.25 ns clock is met with 0.18 ns to spare (0.20 ns
at two lanes).

The two-lane column below is the RTL of the same commit at ``LANES`` = 2,
synthesized the same way (``make THREADS=4 synth`` and ``synth-report`` into
their own build folders).

=========================== ============ ============
Item                        one lane     two lanes
=========================== ============ ============
cells                       53,535       98,652
registers                   7,902        13,299
clock gates                 46           48
area with memories (um2)    1,200,948    2,082,647
memories (um2)              381,312      618,226
standard cells (um2)        819,636      1,464,421
=========================== ============ ============

The run with kept modules has 53,698 cells at one lane and 98,882 at two, since
logic is still optimised across the module borders there. The table comes from
``flow/module_cells.py``, which ``make synth-report`` runs on that netlist.

========================= ====== ====== ============== ====== ======
Module                    one lane                     two lanes
------------------------- ---------------------------- -------------
\                         copies cells  cells a copy   copies cells
========================= ====== ====== ============== ====== ======
``teq_demap``             2      19,180 9,894 (pass 1) 4      38,536
                                        9,286 (pass 2)
``teq_regen``             1      15,160                2      29,058
``teq_llr_scale``         1      6,728                 2      12,890
``teq_points``            2      3,458  1,720 to 1,738 2      3,495
``teq_llr_fifo``          1      1,418                 1      2,247
``teq_cubic``             1      1,330                 2      2,661
``teq_soft_map``          1      1,326                 2      2,679
``teq_noise_est``         1      1,119                 1      1,267
``teq_soft_buf``          1      700    without cubes  1      973
``teq_sample_buf``        1      637                   1      1,006
``teq_sched``             1      611                   1      625
``teq_coef_sets``         1      520                   1      513
``teq_regfile``           1      509                   1      508
``teq_output``            1      389                   1      781
``teq_sram``              9      172    14 to 22       9      239
``teq_reg_chain``         1      166                   1      169
``menkar_teq``            1      123    core glue      1      1,043
``teq_clock_gate``        46     73     1 to 3         48     74
``teq_input``             1      50                    1      98
``teq_sync``              6      12                    6      12
``menkar_teq_one_lane``   1      9      top
``teq_reset_sync``        4      8                     4      8
total                            53,698                       98,882
========================= ====== ====== ============== ====== ======

Halving the lanes halves the per-lane units but not the rest. The point tables
stay at two copies, one for each pass, and the scheduler, register file and
coefficient sets keep their size. The single regenerator is 15,160 cells and
the single scaler 6,728, against 14,377 to 14,681 and 6,262 to 6,628 a copy at
two lanes. We did not look into why the single copies come out larger.

Two lanes against release 1.2
-----------------------------

At two lanes the RTL of commit b116b1a is proved equal to release 1.2's by
``make equiv-release THREADS=4 EQUIV_THREADS=4`` (run at commit 0dd5fe3) in
3 min 7 s, with ``scan_en`` and ``test_mode`` held at 0 and registers paired
freely. With a ``REFERENCE_PATCH`` that changes release 1.2's ``ID`` value the
same target failed, with ``rsp_out_rdata[0]`` found to differ. The checker's
lines of both runs are kept with the tools (``tools/logs/equiv_release.txt``).

The testbench passes on it as on release 1.2. ``signoff run
signoff/menkar_teq.toml --only design,bench,coverage -j 4`` passed design (14
of 14), bench (16 of 16) and coverage (3 of 3, 99.8% of lines and 98.7% of
branches by the bench alone), and ``--only mutants -j 4`` passed 2 of 2 items
with 29 of 30 caught in all and 19 of 20 in control logic. The two survivors
are release 1.2's: mutant 95 in the point tables, and ``ack_q &&
!commit_req_sync`` inverted where ``busy_q`` falls, which the draw now holds as
mutant 6 instead of 3.

Synthesized with the same script at four threads, the two RTLs give (release
1.2's RTL taken with ``git archive`` into the build folder and given to
``make`` in ``RTL_FILES``):

======================== ============ ============
Item                     release 1.2  lane loop
======================== ============ ============
cells                    98,375       98,652
registers                13,307       13,299
area with memories (um2) 2,079,484    2,082,647
======================== ============ ============

The eight registers are the constant upper bits of the LLR banks' input
registers, which the memory wrapper now ties to zero itself. Every other
register has its counterpart under the new lane names. The extra cells are not
in the units whose RTL changed. In the runs with kept modules (98,609 and 98,882
cells) those lost 34 cells, while the demappers gained 154, the scalers 87, the
point tables 48 and the regenerators 28, with the same RTL. A second run of each
flat synthesis gave the same counts, and the cause was not found. The cell-area
goal had a margin of 1,254 um2 on release 1.2's layout, so the 3,164 um2 more of
synthesized area is a risk that only a new layout can measure. The layout of
release 1.3 measured it: 1,818,920 um2, 1,080 um2 under the goal (record
``lane_rebuild``, run S10).

Flow for both macros
--------------------

The flow now builds either macro, selected by ``TOP``. It finds the memories
by group and bank instead of by master, because at one lane the sample and LLR
banks share the 256x32 master, and it takes the bands, memory rows and
keep-outs from a plan file of each macro and the bus widths from the netlist.
With release 1.2's netlist (its RTL, synthesized by this script) the flow
before and after the change gave the same two-lane layout, byte for byte, in
every database and DEF from the floorplan to the final one, and the netlist of
the final layout. The check was run again after the last change to the
floorplan script, with the same result.

=================== ==================================== ====================================
File                before the change                    after it
=================== ==================================== ====================================
``2_floorplan.def`` ``b2c8e869243010681396286df769d9dc`` ``b2c8e869243010681396286df769d9dc``
``3_place.def``     ``f58f1a8d52674a120c601f3d8806f218`` ``f58f1a8d52674a120c601f3d8806f218``
``4_cts.def``       ``ad264f4cde22a899c62c185fd35e4a04`` ``ad264f4cde22a899c62c185fd35e4a04``
``6_final.odb``     ``3ee1e2dcc18de6d8b7155c347e1a4ba0`` ``3ee1e2dcc18de6d8b7155c347e1a4ba0``
``6_final.def``     ``2a3eaea57a4b4910ed0ca7a4305fcaed`` ``2a3eaea57a4b4910ed0ca7a4305fcaed``
=================== ==================================== ====================================

The sums are MD5. The same final database and DEF are those of release 1.2's
build for run S9. The GDS differs between runs in its time stamps only and was
not compared.

Outline
-------

The outline comes from this synthesis, as the specification's one-lane
floorplan derives it. We ran the floorplan and the scan swap once on a trial
outline of 1,200 x 1,800 um to measure the standard cells after the swap.

=================================== ============ ============
Item                                one lane     two lanes
=================================== ============ ============
standard cells, synthesized (mm2)   0.820        1.462
after the scan swap (mm2)           0.935        1.655
growth of the swap                  14.0%        13.2%
memories (mm2)                      0.381        0.618
core at 62% (mm2)                   2.122        3.658
die (um)                            1,207.2 x    1,580 x
                                    1,810.62     2,370
starting utilization, core box      62.00%       62.2%
=================================== ============ ============

The two-lane column is release 1.2's netlist on its own floorplan. Snapped to
2,515 sites and 479 rows, the one-lane die holds 1,315,870 um2 of cells and
memories in a core of 2,122,356 um2.

Layout runs
-----------

Each try was judged at placement and global route, and only the last went on
to detailed routing. Slack is the flow's, at the slow corner for setup and the
fast corner for hold, with the capacitance scaled as sign-off scales it. Hold
before the tree is on ideal clocks. Overflow is the global router's count of
tracks over its adjusted capacity and the gcell edges that carry it.

=============== ========= ============== ============== ============== ============
Try             Cells in  Placed WNS /   After the tree Global route   Overflow
                the hub   TNS (ns)       WNS / hold     WNS / TNS
=============== ========= ============== ============== ============== ============
register 170 um --        (1)            --             --             --
first bands     72.0%     -1.02 / -4.04  0.58 / 0.05    -0.41 / -3.03  299 on 138
taller hub      71.0%     -0.35 / -1.50  0.47 / 0.05    -0.11 / -0.81  68 on 32
S2 channel      71.1%     -0.10 / -0.20  0.58 / 0.05    -0.12 / -0.27  8 on 8
wider T1 gap    --        -0.17 / -0.47  0.40 / 0.05    -0.17 / -1.67  9 on 9
=============== ========= ============== ============== ============== ============

(1) Placement stopped in the anchoring step: ``u_core.u_reg_chain.west_cmd_hop_q[1]``
found no free site within 50 um of its pin. The chain's 46 pin slots at 4.2 um
span 189 um, so at a register band of 170 um the outer pins sat beside the
halos of S2 and T0, where there are no rows. The band went back to the
two-lane height of 200 um.

The first bands (south 100, hub 365, pass-2 band 595 um) placed the hub at 72%.
Pass 1's demapper then spilled over S3 into the register band, and its wires
crowded the 10 um die margin east of S3 (about 130 tracks over there) and the
east side of sample row B's opening. Moving 15 um from the south band and 15 um
from the pass-2 band into the hub (south 85, hub 395, pass-2 band 580 um)
brought the overflow to 68, of which 53 were in the die margin west of S2. The
pass-2 delay registers of the sample path sit at S2's capture flops in the hub
and reach north past S2. Setting S2 30 um in from the west edge gave them a
channel, and left 8 tracks over on 8 edges, six of them in the 20 um gap
between T1 and T2::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (691.2, 446.4) (720.0, 475.2) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

Widening that gap by 10 um cleared it but left 9 single tracks elsewhere and
read worse at global route, so the S2 channel alone was kept. The remaining
single tracks were taken as routable, since the router reported free tracks
on every such edge, and the detailed route bore that out.

Placed cells by band on the kept floorplan:

============ ========== =========== ===========
Band         rows (mm2) cells (mm2) utilization
============ ========== =========== ===========
south        0.076      0.030       40%
sample row A 0.040      0.027       68%
sample hub   0.448      0.319       71%
sample row B 0.036      0.020       55%
register     0.219      0.106       49%
soft row     0.053      0.000       0%
pass-2       0.676      0.443       66%
LLR row      0.043      0.030       70%
north        0.052      0.013       25%
============ ========== =========== ===========

The hub stays fuller than at two lanes (68%) and holds the tightest area of
the global route. It routed clean.

Routed layout
-------------

At placement the scan flops were stitched into chains 0 to 6 on ``clk`` with
1,082 or 1,083 flops each and chain 7 on ``reg_clk`` with 324. The scan enable's
7,948 loads got a tree of 1,187 buffers in four levels, and 6,929 constant pins
were shared out to 944 ties.

The first routed layout of the kept floorplan was built on the flow before
its timing setup priced vias at the LEF's resistance and before the ECO's hold
aim went to 0.02 ns (record ``hold_correlation``). It passed the gate with
62,028 placed cells and 1,025,777 um2, and sign-off's ``slack`` and
``electrical`` groups and early run on it passed. Those figures are
superseded.

The layout of release 1.3 is ``make TOP=menkar_teq_one_lane gds`` on the main
branch at eight threads, about three minutes from synthesis to GDS. It was
built first with the ECO's hold aim of 0.075 ns that the one-lane settings
had kept (``6_final.def`` MD5 ``bd46d793...``, the same in two builds), and
then with 0.02 ns, the two-lane aim from the corrected reading (MD5
``52f012ce...``). Both builds are the same up to the ECO: the global route left
13 tracks over on 13 gcell edges, and the detailed route ended with 0
violations, 2.95 m of wire and 473,118 vias. Every item of the gate passed
on both; the aim of 0.02 ns read::

    PASS  router DRC: 0 violations
    PASS  slack setup/func/slow_1p08V_125C: 0.437 ns, total 0.000 ns, capacitance x1.12
    PASS  slack hold/func/slow_1p08V_125C: 0.188 ns, total 0.000 ns, capacitance x1.12
    PASS  slack setup/func/fast_1p32V_m40C: 1.545 ns, total 0.000 ns, capacitance x0.88
    PASS  slack hold/func/fast_1p32V_m40C: 0.056 ns, total 0.000 ns, capacitance x0.88

============================= =========== ===========
ECO's hold aim                0.075 ns    0.02 ns
============================= =========== ===========
cells added by the ECO        650         127
logic gates                   46,558      46,558
flops                         7,902       7,902
ties                          944         944
clock gates                   46          46
clock-tree buffers            1,984       1,984
repair buffers                3,805       3,805
hold buffers                  824         301
placed cells                  62,063      61,540
cell area (um2)               1,031,777   1,027,694
with memories, of the core    66.6%       66.4%
gate: slow setup, fast hold   +0.435,     +0.437,
                              +0.096      +0.056
============================= =========== ===========

The layout with the aim of 0.02 ns is release 1.3's.

``make TOP=menkar_teq_one_lane check-insertion`` read the final layout with
the gate's slow-corner parasitics. The latest ``clk`` register sees its clock
at 1.853 ns (``u_core.u_points_pass1.c_c45[17]``), against the limit of
2.7 ns, and the earliest memory clock pin at 1.220 ns. ``reg_clk`` arrives at
up to 0.982 ns. Each memory's capture flops are 0.372 to 0.543 ns behind its
clock pin, inside the 0.3 to 0.7 ns that the memories' read path allows.

Sign-off
--------

The one-lane macro was signed off in the same clean clone as the two-lane
macro's run S10 (``runs/signoff.rst``). Its first release run, S11, failed
``rtl`` on renamed valid-pipeline registers and ``record`` on a missing row,
and ``make check-current`` failed on one via segment of the IR solution; the
configuration gained a ``[[retimed]]`` entry and the check a rule for via
segments beside their via, each with its reason in S11's record. S12 renewed
the one-lane rows of ``runs/signoff.csv`` with ``--record``, and S13 is the
release run on the same layout: SIGNOFF PASS with the release bars, 31 checks
passed (``goals`` 8 of 8, ``record`` 18 of 18, ``rebuilt`` 14 of 14, ``rtl`` 7
of 7), and every project check passed.

Its figures, all of the one-lane macro and none of the two-lane one: setup
slack +0.499 ns at the slow corner and hold slack +0.054 ns at the fast
corner, 89.8 mW at the workload, IR drop 0.155% (1.86 mV), 53,526 synthesized and
61,540 placed cells, 1,027,694 um2 of cells, 99.8% of lines and 98.7% of
branches covered, and 26 of 30 mutants caught in all and 19 of 20 in control
logic at the release (runs/mutants.rst gives the survivors). The project checks
on the layout passed: floorplan 84 of 84, pin match 94 of 94, insertion 10 of
10, current density 20 of 20, Liberty arcs 1,992 of 1,992 in each mode (worst
1.9%), scan 8 of 8, four-state reset 11 of 11 on the RTL and the netlist, the
equivalence of the final netlist with the RTL, the model comparison, the
power-up runs 40 of 40, and the abstract route with four abutted copies 6 of
6.

What was not checked
--------------------

* Lint at one lane (``verilator --lint-only -Wall``, with port-only models of
  the memories) gives the same two warnings as release 1.2's RTL at two lanes,
  an unused ``s10_fold`` in the demapper and a reset that the register file
  also reads as data. They were not followed further.
* The goals on placed cells and cell area came from the first routed layout
  plus 2%, and no power goal was set; the one-lane macro has no earlier
  release to hold it to.
* Mutants 4 and 27 survive the release runs, where the extra bench does not
  count, and 10, 18 and 105 survive every run; none of them is proved
  (``runs/mutants.rst``).
* Sign-off's ``rtl`` check rests on random cycles for the registers under
  ``[[retimed]]`` and for 1,278 of 24,968 compare points.
* The single regenerator and scaler come out larger than either copy at two
  lanes; we did not look into why.
* The kit's extra DRC rules and density were not run.
* The hold aim of 0.02 ns was set from the two-lane correlation before the
  one-lane reading was compared; afterwards its own reading on S12's
  layout stood at most 0.007 ns above sign-off's on the 1,000 worst hold
  endpoints, inside the aim (``runs/hold_correlation.rst``).
