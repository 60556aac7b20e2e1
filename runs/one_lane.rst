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
synthesized area is a risk that only a new layout can measure.

Not checked
-----------

No testbench run covers one lane yet, so the one-lane window, the reciprocal
from the block's symbol count and the narrow words are checked only by lint
and synthesis. Lint at one lane (``verilator --lint-only -Wall``, with port-only
models of the memories) gives the same two warnings as release 1.2's RTL at two
lanes, an unused ``s10_fold`` in the demapper and a reset that the register
file also reads as data. The one-lane macro has no layout, timing beyond the synthesis
estimate, or sign-off configuration of its own. With a scratch configuration in
the build folder, sign-off's design check passed on ``design_one_lane.json``
(14 of 14 items).

The hand edits of mutants 93 and 95 in ``tests/mutants/apply_mutant.py`` no
longer match the RTL, and did not on release 1.2 either, so ``make
mutant-proof-93`` and ``mutant-proof-95`` stop before synthesis. Mutant 28's
edit now acts on lane 1's scaler through a lane parameter of the copied
module. Its proof was not run again.
