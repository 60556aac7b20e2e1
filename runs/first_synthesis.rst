First synthesis: cells by module
================================

The RTL was synthesized at the slow corner with registers kept by name
(``make synth``), and once more with every module kept, for the counts below
(``make synth-report``). The flat netlist has 97,354 cells, 13,242 of them
registers, and 2.07 mm2 of area with the nine memories, of which the memories
take 0.62 mm2. The counts include buffers and tie cells. The run with kept
modules, whose logic is still optimised across their borders, has 97,518.

==================== ====== ======= =================
Module               Copies Cells   Cells a copy
==================== ====== ======= =================
``teq_demap``        4      38,584  9,376 to 10,079
``teq_regen``        2      29,209  14,404 and 14,805
``teq_llr_scale``    2      10,827  5,373 and 5,454
``teq_points``       2      3,489   1,731 and 1,758
``teq_llr_fifo``     1      2,904
``teq_cubic``        2      2,689   1,334 and 1,355
``teq_soft_map``     2      2,682   1,319 and 1,363
``teq_noise_est``    1      1,321
``menkar_teq``       1      1,052   top-level glue
``teq_sample_buf``   1      1,030
``teq_soft_buf``     1      975     without its cubes
``teq_sched``        1      765
``teq_coef_sets``    1      505
``teq_regfile``      1      492
``teq_output``       1      431
``teq_sram``         9      239     memories and their gates
``teq_reg_chain``    1      168
``teq_input``        1      98
``teq_clock_gate``   23     40
``teq_sync``         5      10
``teq_reset_sync``   4      8
total                       97,518
==================== ====== ======= =================

The regenerator comes out at about 14,600 cells a lane, inside the 16,000 of
the design review (R9). Its cube ``|x|^2 x`` is formed once per soft symbol in
``teq_soft_buf`` (two ``teq_cubic``, 2,689 cells), so the regenerator and the
cubes together are about 15,950 cells a lane. The two LLR scalers are the
largest item for their function, at 5,400 cells a lane.

Scan adds about 15 um2 a flop when the 13,242 flops are swapped, some
0.2 mm2, so the placed cells come to about 1.6 mm2 against the 2.0 mm2 that
sized the outline. The outline is derived again at RTL freeze.
