Fast-corner hold of the ECO against sign-off
============================================

Menkar-TEQ's post-route ECO (``flow/eco.tcl``) repairs hold at the fast
corner on its own extraction of the routed layout, and the gate
(``flow/gate.tcl``) judges the result the same way. On release 1.2's layout
the ECO read fast hold up to 0.064 ns above sign-off's on scan hops into the
gated pass-2 trees (at an aim of 0.02 ns), so release 1.2 aimed its hold
repair at 0.075 ns (record ``recovery``). This record finds the cause, mends
the flow's timing setup and sets the aim again.

What was compared
-----------------

Release 1.2's layout was built again from its own commit (782ac7f) at
8 threads. Its cell report equals the release's (113,686 placed cells,
1,818,746 um2), and the ECO's last reading was again +0.093 ns of fast hold.
Sign-off's slack check (``--only slack``, run ``so_slack``) read +0.071 ns of
fast hold on that layout, on the east register-chain inputs, and +0.084 ns on
the worst scan hop.

Each endpoint was timed as the ECO times it: both corners in one session, the
flow's SDC with ``scan_en`` free, and the nominal extraction scaled by 0.88
for the fast corner. Its slack was set against sign-off's at
fast_1p32V_m40C, the lower of the functional and shift modes. The paths were
sign-off's 60 worst shift and 30 worst functional hold endpoints with their
start points, and the hop named in record ``recovery`` (69 pairs), and then
every endpoint of the flow's reading under 0.25 ns.

Sign-off times each mode and corner in a session of its own. At the fast
corner it loads only the cells' fast_1p32V_m40C and the memories'
fast_1p32V_m55C views, and it reads the final DEF with the technology LEF. Its
extraction uses the flow's rules file, and its capacitance is scaled by 0.88.
The SPEF is read before the SDC and again after it. The two agreed on
everything but the last two rows:

==================================== ================================== ==================================
Item                                 Flow (ECO and gate)                Sign-off
==================================== ================================== ==================================
Liberty at fast                      fast_1p32V_m40C, memories m55C     the same files
corners in the session               slow and fast                      fast alone
derates                              0.95 and 1.05, cells and nets      the same, from the mode's SDC
hold uncertainty                     0.05 ns                            0.05 ns
clocks                               propagated, pessimism removed      propagated, pessimism removed
extraction                           rules file, capacitance x0.88      rules file, capacitance x0.88
via resistance                       the database's, 2 ohms on Via1     the LEF's, 20 ohms on Via1
SDC read                             before the extracted wires         after them
==================================== ================================== ==================================

Attempts
--------

1. Fast corner alone. A session with only the fast corner defined read all
   69 endpoints exactly as the two-corner session did, on the flow's
   parasitics and on sign-off's. The known traps of several corners in one
   session need a generated or divided clock, and the flow's SDC has none,
   since the clock gates pass ``clk`` through without a clock of their own.
2. Sign-off's parasitics in the flow's session. Reading sign-off's
   ``parasitics/fast_1p32V_m40C.spef`` in place of the flow's own brought the
   gated scan hops within 0.001 ns of sign-off. The register-chain inputs still
   read 0.012 ns high.
3. The two SPEFs net by net. Capacitance agreed within a few percent, but
   resistance did not. On ``clknet_4_4_0__000462_``, in the pass-2 tree of
   lane 1, sign-off has 774 ohms with a 20 ohm resistor at each via, and the
   flow had 448 ohms:

   ::

      flow       1 *216744:X *103424:1 6.01372
                 2 *103424:1 *103424:2 23.5425
      sign-off   1 *308182:X *83280:8 40.143
                 2 *83280:8 *83280:10 20

   The database's cut layers held 2 ohms for Via1 to Via4, 0.4 for TopVia1
   and 0.22 for TopVia2, a tenth of the LEF's. With the LEF's values set
   before the flow's own extraction, the net came to 772 ohms.
4. The register-chain inputs. Their input delays count from the register
   nearest the mean clock arrival (``at_mean_arrival``), which is picked as
   the SDC is read. The flow read the SDC before the extracted wires and
   picked ``u_regfile.mod_q``, whose clock came 0.012 ns later than that of
   sign-off's pick (``u_regfile.g_coef[2].lin_q_q[0]``).

Cause
-----

``read_timing`` in ``flow/setup.tcl`` sourced the platform's ``setRC.tcl``
before it set each corner's values. The file's ``set_layer_rc -via`` lines
carry no corner, and in that form they also write their resistance into the
database's cut layers. Every database from the floorplan on kept those values,
and the ECO and the gate extract the vias from the database. Every net lost
resistance, and the heavily loaded clock branches lost most. In the worst
scan hop the capture clock crosses seven buffers behind the lane's pass-2 gate,
on nets of up to 266 fF, and lost 0.081 ns there and 0.114 ns in all. The
launch clock lost 0.043 ns, only 0.006 ns of it in the three small buffers
behind the issue gate of ``u_points_pass2``:

=========== ============ ========= ============= ================= ======= ========= =======
Reading     Launch clock Data path Capture clock of it, gate cell  CRPR    Hold time Slack
=========== ============ ========= ============= ================= ======= ========= =======
flow before 0.677        0.248     0.832         0.135             -0.015  -0.100    0.157
flow after  0.720        0.249     0.947         0.159             -0.015  -0.100    0.086
sign-off    0.720        0.246     0.947         0.160             -0.015  -0.100    0.084
=========== ============ ========= ============= ================= ======= ========= =======

That is ``u_points_pass2.square_high[1]`` to
``u_demap_pass2_lane1.s1_mag_i[7]`` (SCD), in ns. The gate cell's figure holds
the wire into its clock pin. The capture side read so (capacitance in pF in
the flow's report and in fF in sign-off's)::

    flow      1    0.0237    0.0676    0.1352    0.2887 ^ u_pass2_gate_lane1.u_cell/GCLK (sg13g2_slgcp_1)
              3    0.1534    0.0356    0.1202    0.6155 ^ clkbuf_4_4_0__000462_/X (sg13g2_buf_16)
    sign-off  1   23.5582    0.0676    0.1598    0.3218 ^ u_pass2_gate_lane1.u_cell/GCLK (sg13g2_slgcp_1)
              3  152.9372    0.0350    0.1512    0.7006 ^ clkbuf_4_4_0__000462_/X (sg13g2_buf_16)

The register-chain inputs had the second error on top of the first. On
``rsp_in_rdata[12]`` the flow's reference register clocked at 0.452 ns before
the fix, 0.502 ns with the vias alone mended, and 0.489 ns with the SDC read
again, where sign-off's clocked at 0.491 ns.

Fix
---

``flow/setup.tcl`` now applies the lines of ``setRC.tcl`` one corner at a
time and never sources the file, so the database keeps the LEF's cut
resistance. Every stage also sets the cut layers from the technology LEF after
reading its database, which mends databases written before the change, such
as release 1.2's. The estimates keep the platform's 2 ohm vias, on which
placement and the tree were tuned. The ECO and the gate read the SDC again once
the extracted wires are in, and the wires once more after it, so that each
port's budget counts from the register that sign-off picks.

On release 1.2's layout the flow's reading before and after the fix compares
with run ``so_slack`` as below. Both readings take the steps of
``make hold-correlation``, the first with release 1.2's ``flow/setup.tcl``.

================================================== ==================================== ====== ===== ========
Endpoint                                           Start                                Before After Sign-off
================================================== ==================================== ====== ===== ========
``u_reg_chain.east_rsp_rdata_q[12]`` D             ``rsp_in_rdata[12]``                 0.097  0.070 0.071
``u_reg_chain.east_rsp_error_q`` D                 ``rsp_in_error``                     0.098  0.072 0.072
``u_reg_chain.east_rsp_rdata_q[7]`` D              ``rsp_in_rdata[7]``                  0.099  0.072 0.073
``u_reg_chain.east_rsp_ack_q`` D                   ``rsp_in_ack``                       0.101  0.075 0.076
``u_reg_chain.east_rsp_rdata_q[11]`` D             ``rsp_in_rdata[11]``                 0.104  0.078 0.079
``u_reg_chain.west_cmd_wdata_q[6]`` D              ``cmd_in_wdata[6]``                  0.098  0.083 0.084
``u_demap_pass2_lane1.s1_mag_i[7]`` SCD            ``u_points_pass2.square_high[1]``    0.157  0.086 0.084
``u_reg_chain.west_cmd_wdata_q[14]`` D             ``cmd_in_wdata[14]``                 0.099  0.084 0.085
``u_reg_chain.west_cmd_wdata_q[2]`` D              ``cmd_in_wdata[2]``                  0.100  0.085 0.085
``u_demap_pass2_lane1.delay_q[1][7]`` D            ``u_regen_lane1.out_z_q[7]``         0.131  0.086 0.086
``u_demap_pass2_lane1.tag_pipe[9]`` SCD            ``u_points_pass2.square_high[8]``    0.153  0.090 0.088
``u_demap_pass2_lane1.delay_q[4][6]`` SCD          ``u_sched.sample_read_q[0]``         0.156  0.091 0.089
``u_demap_pass2_lane1.tag_pipe[10]`` SCD           ``u_points_pass2.square_high[9]``    0.153  0.089 0.089
``u_demap_pass2_lane1.delay_q[1][0]`` SCD          ``u_points_pass1.product_low[6]``    0.154  0.090 0.089
``u_demap_pass2_lane1.delay_i[3][7]`` SCD          ``u_coef_sets.flight_count_q[18]``   0.155  0.090 0.089
``u_demap_pass2_lane1.delay_q[3][6]`` SCD          ``u_coef_sets.flight_count_q[1]``    0.156  0.091 0.090
``u_demap_pass2_lane1.delay_i[4][7]`` SCD          ``u_coef_sets.flight_count_q[5]``    0.156  0.092 0.091
``u_demap_pass2_lane1.tag_pipe[8]`` SCD            ``u_points_pass2.product_low[12]``   0.156  0.093 0.091
``u_demap_pass2_lane1.delay_q[5][2]`` SCD          ``u_coef_sets.flight_count_q[3]``    0.160  0.093 0.092
``u_demap_pass2_lane1.delay_i[4][9]`` SCD          ``u_coef_sets.flight_count_q[6]``    0.184  0.118 0.118
================================================== ==================================== ====== ===== ========

The first ten rows are sign-off's ten worst fast-hold endpoints, the next
nine its next worst scan hops into the gated pass-2 tree, and the last the
hop named in record ``recovery``. Slack is in ns. Over more endpoints the
flow's reading minus sign-off's was:

======================= ======================= =======================
Sign-off's worst        Before                  After
======================= ======================= =======================
20                      +0.012 to +0.073 ns     -0.002 to +0.002 ns
50                      +0.012 to +0.073 ns     -0.002 to +0.003 ns
200                     -0.004 to +0.087 ns     -0.003 to +0.007 ns
1,000                   -0.017 to +0.087 ns     -0.003 to +0.009 ns
======================= ======================= =======================

The flow's whole reading moved with it. On release 1.2's final layout the
mended flow reads +0.070 ns of fast hold and +0.417 ns of slow setup, against
sign-off's +0.071 and +0.432 ns, where the ECO had read +0.093 and
+0.425 ns.

The hold aim
------------

The largest amounts by which the mended reading stood above sign-off's, on
sign-off's 1,000 worst hold endpoints, were these:

====================================== ======== ==========================================
Layout                                 Largest  Where, and the largest elsewhere
====================================== ======== ==========================================
release 1.2 (``so_slack``)             0.009 ns a memory data pin (flops 0.006 ns)
trial below (``so_fixA``)              0.013 ns a memory data pin (flops 0.008 ns, west
                                                register-chain inputs)
mended flow, aim 0.02 (``so_after``)   0.008 ns a flop in ``u_points_pass2`` (memory pins
                                                0.007 ns)
====================================== ======== ==========================================

The memory pins are left over from the extraction itself. The flow's
extraction gives some data nets about 5% more capacitance than sign-off's
(``net148099`` of the trial, 0.0486 against 0.0461 pF), and with sign-off's
SPEF those pins agree within 0.0001 ns. The ECO therefore aims at 0.02 ns,
the largest amount of 0.013 ns plus 0.007 ns.

The ECO at the new aim
----------------------

``make route`` ran the mended flow with the aim of 0.02 ns, and then once
more with 0.075 ns from the same routed layout. Sign-off's
``--only slack,electrical`` (run ``so_after``) passed on the first. The
routed layout before the ECO is release 1.2's up to the tree stage, where the
move of cells off sagging rails now reads the grid at the LEF's resistance too
and moved 68 cells instead of 62.

================================ =================== =================== ===================
Figure                           Release 1.2, 0.075  Mended, 0.075       Mended, 0.02
================================ =================== =================== ===================
hold cells                       1,612               2,133               963
of them added by the ECO         1,296               1,817               647
other repair cells               10,393              11,116              11,132
placed cells                     113,686             114,930             113,776
cell area                        1,818,746 um2       1,829,721 um2       1,825,571 um2
ECO's fast hold                  +0.093 ns           +0.090 ns           +0.030 ns
ECO's slow setup                 +0.425 ns           +0.458 ns           +0.070 ns
sign-off's fast hold             +0.071 ns           not run             +0.033 ns
sign-off's slow setup            +0.432 ns           not run             +0.107 ns
================================ =================== =================== ===================

The aim of 0.02 ns saves 1,170 hold cells against 0.075 ns on the mended
flow, and 649 against release 1.2. The cell area still rose by 6,825 um2 and
misses its goal of 1,820,000 um2 by 5,571 um2. The cause is setup repair in
the ECO, not hold. With the vias mended the slow reading of the routed layout
fell from +0.248 to +0.192 ns, and 401 endpoints lay under the setup aim of
0.6 ns where 365 had. Setup repair then added 736 buffers and resized 2,343
cells, where release 1.2's had resized 12. The placed cells stay 224 under
their goal.

A trial also put the LEF's vias into the estimates. Placement and the tree
then changed, the routed layout read +0.010 ns of slow setup before the ECO,
and the ECO at 0.075 ns ended at 114,439 placed cells and 1,824,875 um2. Its
fast hold read +0.049 ns in the ECO and +0.049 ns at sign-off (run
``so_fixA``), and its slow setup +0.155 and +0.242 ns. That change was not
kept.

What was not checked
--------------------

* No whole sign-off run was made on the new layout, so its power, goals and
  the rebuilt views are unjudged. The views in ``views/`` come from release
  1.2's database, whose extraction had the low via resistance, and must be
  made again from any new layout.
* The cell area goal is missed by 5,571 um2 on the ECO's setup repair. The
  setup aim of 0.6 ns was left as it is.
* The estimates before routing still price a via at 2 ohms, and the tree and
  route stages still pick port budgets before any wires are in.
* ``flow/final.tcl`` times its reports on the nominal extraction at both
  corners, unscaled, so its figures are not the corner readings.
* The setup side was compared only in summary. On sign-off's 1,000 worst
  setup endpoints of the new layout the flow read between 0.098 ns below and
  0.014 ns above sign-off.
* The capacitance gap of the extraction on the memory data nets was not
  followed further. The correlation rests on three layouts.

On the layouts of release 1.3
-----------------------------

``make hold-correlation`` was run again on the final layout of each macro of
release 1.3, against the sign-off folder of its release run, with the
two-lane macro built from the lane loop (record ``lane_rebuild``, run S10) and
the one-lane macro with the same aim of 0.02 ns (record ``one_lane``, run
S12). The flow's reading minus sign-off's, on sign-off's worst fast-hold
endpoints:

======================= ======================= =======================
Sign-off's worst        two lanes, S10          one lane, S12
======================= ======================= =======================
20                      -0.001 to +0.007 ns     +0.000 to +0.006 ns
50                      -0.002 to +0.007 ns     -0.001 to +0.007 ns
200                     -0.003 to +0.009 ns     -0.002 to +0.007 ns
1,000                   -0.005 to +0.012 ns     -0.003 to +0.007 ns
======================= ======================= =======================

At two lanes the largest amount is 0.012 ns, under
the 0.013 ns that set the aim, so the aim of 0.02 ns keeps 0.008 ns in hand.
The ECO's fast hold read +0.059 ns, sign-off's +0.057 ns. At one lane the largest amount is
0.007 ns, so the two-lane aim serves the one-lane macro with 0.013 ns to
spare; its ECO read +0.056 ns of fast hold and sign-off +0.054 ns. The
one-lane reading was taken against S12's folder, a copy of whose timing
reports was kept, since S13 ran in the same folder afterwards.
On the slow setup side the flow reads up to 0.104 ns below sign-off on the
1,000 worst setup endpoints of the two-lane layout and at most 0.017 ns above,
so the ECO's setup repair still works on endpoints that sign-off would pass.
