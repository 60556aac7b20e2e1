Netlist checks on the first routed layout
=========================================

These are the first runs of the three netlist checks, on the netlists of the
first full-size flow (`first_route <first_route.rst>`_) built from the RTL as
it stands at commit 3465579. The scan and equivalence checks read the newest
layout database, here the final one, and the netlist written from it is the
same file as the flow's own final netlist.

============================== =========================================== ========
Check                          Input                                       Result
============================== =========================================== ========
``make check-scan``            final layout netlist, 13,303 scan flops     pass
``make check-reset-x``         RTL and synthesized netlist                 pass
``make equiv``                 final layout netlist against the RTL        pass
============================== =========================================== ========

Scan shift
----------

The trace found all 13,303 scan flops on the eight chains, with no inverting
repeater on any scan path. Each clock shifts its own chains while the other
clock stands still, so a flop on the wrong clock would also show up.

===== ======= ======= ===============
Chain Clock   Flops   Bits compared
===== ======= ======= ===============
0     clk     1,854   1,865
1     clk     1,854   1,865
2     clk     1,855   1,864
3     clk     1,854   1,865
4     clk     1,855   1,864
5     clk     1,854   1,865
6     clk     1,855   1,864
7     reg_clk 322     331
===== ======= ======= ===============

The clk chains took 3,718 shift cycles and chain 7 took 652, in about 8 s with
the netlist writing and the trace.

Unknowns after reset
--------------------

Both resets were held for eight reg_clk cycles with both clocks running and
every input at a fixed value, then released together. Over the next 64 reg_clk
cycles (256 samples) none of the 11 watched outputs was unknown on the RTL or
on the synthesized netlist: ``llr_valid``, ``cmd_out_req``, ``cmd_out_write``,
``rsp_out_ack``, ``rsp_out_error``, the ``cmd_out`` and ``rsp_out`` data
fields and ``scan_out``. ``llr_data`` had no unknown bit at the end either,
but it is not checked. The same testbench also passed once on the final layout
netlist, outside the make target.

Equivalence
-----------

The final layout netlist is equivalent to the RTL, in functional mode
(``scan_en`` and ``test_mode`` held at 0), with registers matched by behaviour
rather than by name and the nine memories compared at their pins. The
checker's verdict and figures are kept with the tool files, in
``tools/logs/netlist_checks.txt``.

The checker dropped 146,451 instances of the netlist, which are exactly the
layout's fill cells (``sg13g2_fill_1`` to ``fill_8``). 2,074 points were compared: 107 output
bits and 1,898 memory pins, with 13,470 registers in the RTL against 13,326 in
the netlist. No hints from synthesis were needed.

The reference's findings name an x, where the demapper reads its label tables
past their end. The first runs let such an x take any value and took 60 s of
wall time on eight threads. The index never gets past the end, and the
comparison also passes when the netlist is held to every value of the x, so
the job now makes that stronger claim. It took 90 s and 123 s in two runs
beside other jobs, in about 1 GB.

Each check on a bad input
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Bad input, built at run time
     - What the check reported
     - Exit
   * - ``SCAN_FAULT="--chain 5 --fault cut"``
     - the trace: chain 5 broken after ``u_demap_pass2_lane1.s3_v_low[9]``
       (flop 927)
     - fail
   * - ``SCAN_FAULT="--chain 3 --fault scan-enable"``
     - ``FAIL chain 3 (1854 flops on clk): 1850 of 1865 bits wrong``, the other
       seven chains passing
     - fail
   * - ``RESET_X_FAULT=u_llr_fifo.written_q``
     - ``FAIL llr_valid unknown in 249 of 256 samples``, on the RTL and on the
       synthesized netlist
     - fail
   * - ``EQUIV_FAULT=rsp_out_ack``
     - a difference at ``rsp_out_ack``, exit status 1
     - fail

The reset fault removes the reset of the LLR FIFO's write count in a copy of
the RTL and ties the reset pins of its ten flops high in a copy of the
synthesized netlist. Most registers of the design clear themselves within a
cycle of a running clock when their inputs are idle, so removing one of their
resets shows nothing here; the write count holds its value and keeps
``llr_valid`` unknown. The reset fault is run with ``make -k``, so that both
simulations report.

Not checked
-----------

* The scan simulation runs without timing, so hold in shift and the capture
  cycle are left to sign-off's ``shift`` mode. No capture cycle is simulated.
* The reset check covers both resets together at power-up. A reset of one
  domain alone, in mid-traffic, is a case of the top-level testbench.
* The equivalence holds in functional mode only (``scan_en`` and
  ``test_mode`` at 0), and with the pulse rule off, so glitches on clocks and
  resets and the clock-domain crossings are left to sign-off.
* CI does not run ``make equiv`` after the flow yet.
