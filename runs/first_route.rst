First route and GDS at full size
================================

The flow ran twice from synthesis to GDS, each time in about four minutes of
wall time on eight threads. The first try took the RTL of 97,354 cells
(13,242 registers). Between the two, the RTL gained a registered block-count
event, shorter FIFO paths and a skid register at ``llr_ready``, and the final
run took 97,763 cells (13,303 registers). Its placed design holds 124,055
instances without fill, at 61% of the core with the memories.

Placement
---------

In the first try, placed timing after ``repair_design`` was -0.36 ns WNS and
-4.88 ns TNS. The misses were long one-cycle paths across the floorplan:

========================================== ========================================== ========
Start                                      End                                        Slack
========================================== ========================================== ========
``u_noise_est.recip[23]``                  ``u_llr_scale_lane0.high_1[*]``            -0.21
``llr_ready`` (port)                       ``u_output.data_q[*]``                     -0.21
``u_demap_pass2_lane1.side_pipe[20][2]``   ``u_llr_scale_lane1.high_1[1][*]``         -0.20
========================================== ========================================== ========

The noise estimator sits at the north end of the sample hub and the scalers
in the pass-2 band, so the reciprocal crosses the soft row in one cycle.
``llr_ready`` fed the output stage's take condition without a register.
Timing repair after the clock tree closed all of them. With the final RTL the
placed design met setup before any timing repair (WNS 0.29 ns, TNS 0).

Clock tree
----------

The memories are taken off ``clk`` while the register tree is built and then
hang on tree nets that arrive ahead of the registers. In the first try two
memories (``u_llr_fifo`` bank 0 and ``u_soft_buf`` bank 0) were hung on
``clknet_0__000456_``, a net behind a clock gate, because the tap search
accepted any net of ``clk``. A memory there would stop whenever that gate
closes. The search now takes only tree buffers that reach the ``clk`` pin
through buffers, and the run was repeated from the clock tree.

========================== ============ ============
Figure (slow corner)       First try    Final
========================== ============ ============
Memory lead over the mean  0.36 to 0.49 0.29 to 0.45
Register latency, largest  n/a          2.09 ns
WNS after tree and repair  0.45 ns      0.40 ns
Hold after repair          0.10 ns      0.10 ns
========================== ============ ============

The memory lead stays under the planned 0.5 ns, because the taps on ungated
nets near the memories arrive too late for more.

Routing
-------

Global routing left 256 tracks over capacity on 148 gcell edges, mostly on
Metal2, with the tightest spot north of S1 at (994, 274) um. The first try
had its tightest spot at the LLR row's channel, (835, 2290) um. The detailed
route ended with no violations and no antenna violations, and the GDS merge
found a layout for every placed cell.

Sign-off
--------

``signoff run --only slack,electrical,clocks,crossings`` on the routed DEF::

    PASS  crossings    7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=6.25 setup_slack_ns=0.34616 hold_slack_ns=0.01519

A second run, ``--only placement,macros,grid,routing,antenna,sdc,constrained,exceptions``,
passed every item, the router's own check of the routed design among them
(26 minutes, most of it in that check)::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed

Not checked yet: the testbench and gate simulation, equivalence, power and IR
drop (which need the workload), the project's current-density check, DRC and
LVS. The hold margin of 15 ps is thin.
