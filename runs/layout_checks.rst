Layout checks on the routed layout
==================================

These are the first runs of the project's own layout checks. They cover the
targets that sign-off does not measure. The figures below come from the flow
run of commit f2c4d24, in which the port registers and memory capture flops
stay fixed after global placement: ``build/flow/3_place.def`` (118,741
instances) for the floorplan check and ``build/flow/6_final.def`` for the
others. The clock tree DEF comes from the rerun of commit b0ae253, which only
adds that file and gave the same final DEF. The same checks ran earlier on the
final run of `first_route <first_route.rst>`_, and a table below compares the
two. The timing runs use OpenROAD's timer with the slow Liberty views and
propagated clocks, with extracted parasitics on the final DEF and estimated
ones on the clock tree DEF.

======================== =================== ====== =====================================================
Check                    Input               Result Main figure
======================== =================== ====== =====================================================
``make check-floorplan`` placed DEF          fail   3 of 83 items fail (utilization, register band,
                                                    ``llr_ready``)
``make check-pinmatch``  final DEF           pass   46 of 46 pairs match, worst chain pair 1.566 of
                                                    24.81 ns
``make check-insertion`` clock tree DEF      fail   clk insertion 2.517 ns, sample bank 1 leads by up to
                                                    0.737 ns (estimated wires)
``check-insertion``      final DEF           pass   clk insertion 1.407 ns, memory lead 0.379 to 0.471 ns
                                                    (extracted wires)
``make check-current``   sign-off's currents fail   input missing, no whole sign-off run yet
======================== =================== ====== =====================================================

Floorplan and scan
------------------

The outline, all nine memory positions and orientations, the four channels,
the halos, every pin side and layer, the memory capture flops, the flow's
routing and grid layers and the scan chains pass. Three items fail:

::

    FAIL  starting utilization: 58.9% (1.822 mm2 of cells and 0.618 mm2 of memories over 4.141 mm2 of core), target 62% +/- 3 points
    FAIL  register band utilization: 61.2% of 0.304 mm2 of rows from 900 to 1100 um, limit 55%
    FAIL  port registers, LLR stream: ... llr_ready reaches no register through buffers alone, limit 50 um

The placed cells take 1.82 mm2 with the repair buffers, against the 2.0 mm2
that the outline was derived from. Utilization counts cells and memories over
the core, which is the box of the rows and is inset 10.08 um and 11.34 um from
the die edges. Over the whole die it would be 57.6%. At 62% the core would be
3.93 mm2, so the outline is due to be derived again at RTL freeze, as the
specification says. We accept 3 points either way, which is about 0.12 mm2 of
cells (6% of the planned area) on this core.

The placer works to one target density of 0.70 over the whole core and has no
lower one for the register band, which ended at 61.2%. The specification keeps
the band near 50% so that the chain repeaters and the clock trunk find sites,
and we read "near" as at most 55%. A placement blockage at 50% over the band,
as the LLR row's channel has, would hold it there.

``llr_ready`` drives the output stage's take condition without a register, so
no flop sits at its pin. The first placement record found the same path.

=================== ========= ======== =========================================
Band                Height    Rows     Utilization
=================== ========= ======== =========================================
south               130 um    0.181    21.8%
sample row A        120 um    0.054    74.4%
sample hub          530 um    0.851    54.5%
sample row B        120 um    0.054    64.4%
register band       200 um    0.304    61.2% (limit 55%)
soft row            120 um    0.044    71.0%
pass-2 band         1,120 um  1.825    55.5%
LLR row             120 um    0.008    0.0% (channel held at half density)
north               60 um     0.057    23.0%
=================== ========= ======== =========================================

Rows are in mm2. Other figures from the same run:

================================== ===============================================
Item                               Measured
================================== ===============================================
Nearest cell to a memory           10.08 um (halo 10 um)
Port registers, farthest           23.8 um (sample input), 26.3 um (LLR), 37.4 um
                                   (chain west and east); limit 50 um
Capture flops, farthest            17.6 to 19.8 um by memory; limit 100 um
Chain pins                         905.52 to 1,094.52 um, in the register band
Scan chains                        7 on clk of 1,854 or 1,855 flops, 1 on reg_clk
                                   of 322, all 13,303 registers on a chain
Chain ends                         no chain ends on a synchronizer's first stage
================================== ===============================================

Distances run from the centre of the pin to the centre of the flop, as wire
would (x plus y).

Pin match and chain timing
--------------------------

Every ``cmd_out_*`` pin has the y range, layer (Metal3) and 2.0 x 0.28 um
shape of its ``cmd_in_*`` partner, on the opposite edge, and every
``rsp_out_*`` pin that of its ``rsp_in_*``. The pin order for the chip
(225 signal pins) is written to ``doc/pin_order.csv``.

For two abutted copies, each chain signal takes the time from the register's
clock pin to the output pin in one copy plus the time from the input pin to
the register's setup in the next, less that register's clock latency. Both
copies are taken to get ``reg_clk`` at their pins at the same time, and the
neighbour is modelled by the ``sg13g2_buf_4`` driver and 20 fF load of the
constraints.

================== ============== ============== ============== ==============
Worst pair         Output path    Input path     Sum            Available
================== ============== ============== ============== ==============
``cmd_wdata[7]``   1.249 ns       0.317 ns       1.566 ns       24.81 ns
``rsp_rdata[1]``   1.239 ns       0.028 ns       1.267 ns       24.81 ns
================== ============== ============== ============== ==============

Clock insertion
---------------

The flow now writes a DEF at the clock tree stage (``build/flow/4_cts.def``),
and ``make check-insertion`` reads it. That DEF has no wires, so the timer
estimates them from placement. We also ran the check on the final DEF, which
holds the same tree after routing and repair, with extracted parasitics.
Arrivals are late ones with the 5% derate.

======================================== =========================== ===========================
Item                                     Clock tree DEF, estimated   Final DEF, extracted
======================================== =========================== ===========================
clk insertion delay, largest             2.517 ns                    1.407 ns
Earliest clk sink (memory clock of       1.602 ns                    0.799 ns
sample bank 1)
Memory lead over its capture flops       0.406 to 0.737 ns           0.379 to 0.471 ns
reg_clk insertion delay, largest         1.385 ns                    0.832 ns
Result                                   fail                        pass
======================================== =========================== ===========================

The limit is 2.7 ns and the lead must lie between 0.3 and 0.7 ns for every
capture flop. On the clock tree DEF one item fails::

    FAIL  memory lead u_sample_buf.g_bank[1].u_sram.g_macro.u_macro: clock at 1.602 ns, 48 capture flops 0.652 to 0.737 ns behind (mean 0.720 ns), allowed 0.3 to 0.7 ns

Its memory clock is the earliest sink of the tree, 0.72 ns ahead of its
capture flops on average. With extracted wires the same memory leads its flops
by 0.412 to 0.456 ns.
The largest latency stays under the limit in both, but the estimate leaves
only 0.18 ns of margin.

The lead band of 0.3 to 0.7 ns is ours. Less gives back the read margin that
the lead buys, and more eats into the 1 ns that the tightest memory input has
to spare.

Current density
---------------

Sign-off has not made a whole run yet, because its power and IR checks need
the workload of the testbench, so ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` do not exist and the check fails on the missing input.

To try the check at full size we ran OpenROAD's grid analysis ourselves on the
final DEF of `first_route <first_route.rst>`_, with the timer's default
activity and the supply fed along the whole TopMetal1 pins. These currents are
not the workload's, so the figures are estimates only. The largest grid
segment was a Metal1 rail at 0.342 mA, 77.7% of 0.44 mA. Via1 to Via4 arrays
stayed at 10% of 4 mA or less, TopVia1 at 7%, and the memories' Metal4 pins,
Metal5 and TopMetal1 below 1%. Metal inside the standard cells' own supply
pins (0.295 mA through a 0.26 um finger) is reported but not judged, since the
library's own rules cover it. The kit's cut limits are read per cut.

Before and after
----------------

Holding the anchored flops fixed moved the port registers and capture flops
closer to their pins and left the rest much as it was.

================================== ================== ==================
Figure                             first_route final  commit f2c4d24
================================== ================== ==================
Starting utilization               58.9%              58.9%
Register band                      61.1%              61.2%
Port register, farthest            45.1 um            37.4 um
Capture flop, farthest             39.9 um            19.8 um
Nearest cell to a memory           10.08 um           10.08 um
Worst chain pair                   1.568 ns           1.566 ns
clk insertion delay, extracted     1.411 ns           1.407 ns
Memory lead, extracted             0.345 to 0.474 ns  0.379 to 0.471 ns
================================== ================== ==================

Seen failing
------------

Each check ran on copies of its real input with one planted fault
(``make test-checks``). The fault had to turn the named item from PASS to FAIL
and make the check exit non-zero.

========= ============================================= ============================= ========================
Check     Fault                                         Item                          Figure with the fault
========= ============================================= ============================= ========================
floorplan sample bank 2 turned to MX                    memory S2 orientation         pins up, plan pins down
floorplan an inverter placed 4 um above sample bank 0   halo of sample bank 0         nearest cell 4.00 um
floorplan ``in_data[0]`` moved to Metal3                pins, sample input            1 pin wrong
floorplan ``cmd_in_req``'s register moved 80 um inwards port registers, chain west    108.1 um
pinmatch  ``cmd_out_addr[3]`` moved up 0.5 um           pin match ``cmd_out_addr[3]`` 939.48 against 938.98 um
pinmatch  ``rsp_in_ack`` moved to Metal4                pin match ``rsp_out_ack``     Metal4 against Metal3
insertion sample bank 0's clock buffer moved 1.2 mm     memory lead of sample bank 0  -0.114 to 0.026 ns
insertion the clock root moved to the north edge        clk insertion delay           4.710 ns
current   a VDD rail segment at 150% of its limit       VDD Metal1                    150.0%
current   a VSS Via1 array at 150% of its limit         VSS Via1                      150.0%
current   one current written as ``n/a``                input                         unreadable value
========= ============================================= ============================= ========================

The floorplan, pin-match and insertion faults were planted in the DEFs of
commit f2c4d24. The insertion faults were timed on copies of the final DEF
without wires, with placement estimates, because a moved cell would leave its
wires behind. The same two faults also fail the check on the clock tree DEF. The
current faults were planted in the estimated currents above, on the DEF of
`first_route <first_route.rst>`_, since sign-off's own were not there to copy.

Not checked here
----------------

The die's aspect ratio is a goal of the sign-off configuration and the skew at
port registers is part of sign-off's clocks check, so neither is repeated.
Current density against the workload's currents waits for the first whole
sign-off run.
