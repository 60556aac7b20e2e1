Power-up check: the bench from random power-up states
======================================================

Release 1.2's side-by-side run of the ungated and gated RTL failed
``nominal_resets`` and ``slow_traffic`` when every register started from a
random power-up state, on both RTLs, and this was not followed up
(``runs/recovery.rst``). This record finds the cause, mends it and keeps the
runs as a check, ``make powerup``.

The cause is the testbench's power-up reset, not the RTL. The bench left
``rst_n`` and ``reg_rst_n`` uninitialized and drove them low at time 0. A
simulator clears a register with an asynchronous reset on the reset's falling
edge, not on its level as the flop does in silicon. In a four-state run the
unknown start of the pins and of the reset synchronizers turns into a falling
edge at time 0 on every reset net, and every register clears. From a random
start, a reset synchronizer that powers up low gives its reset net no edge at
all. Registers whose clock runs during the reset still clear, because their
process sees the reset low at the next clock edge. Registers behind a clock
gate that stays shut through the reset never run their process, and keep their
power-up state after the reset.

What was run
------------

The RTL of release 1.2 (``rtl/``, commit 782ac7f) with the kit's functional
cell and memory models, every one of the eighteen runs (the twelve of
``design.json`` and the six of the extra bench), each with ``+period_ns=6.25``
last, as sign-off adds it.

* The project's simulator (``tools/README.rst`` gives its version and the
  command, ``simulate_random`` in ``tools/tools.mk``): the bench in four states, every instance of ``menkar_teq`` in two states
  from values drawn from seed N, its nine memories too (see below). Release
  1.2's bench on seeds 1 to 40, the mended bench on seeds 1 to 16.
* Verilator 5.046 as sign-off builds the bench (``--binary --timing
  --x-initial unique --x-assign unique``), run with ``+verilator+rand+reset+2
  +verilator+seed+N``, which randomizes the bench's own variables too, on
  seeds 1 to 8, with ``+verilator+error+limit`` raised so that an assertion
  before the first reset does not stop the run. The mended bench was also run
  from Verilator's zero start, as sign-off's ``bench`` check runs it.
* For the causes: value dumps of the first 400 ns of chosen seeds, compared
  with a four-state run just after ``rst_n`` is released (every register
  that is known in the four-state run and differs in the random one), and the
  power-up value of each reset synchronizer's output on seeds 1 to 40.

The memories start random: with the same option on a part that holds the
RTL's memory wrapper ``teq_sram`` at 32, 48 and 64 bits, unwritten words read
known, differ from word to word and from memory to memory, and are not zero.
The same bench fails from a four-state start, from a start of zeros and with
``--two-state-words=alike``. ``make powerup`` repeats this before its runs
(``tests/powerup/memory_start_tb.sv``).

Failures and their causes
-------------------------

On release 1.2's bench the result of a seed is decided by the power-up value
of two reset synchronizers' outputs. Runs count as failing on their bench
verdict here; the assertions of the RTL that fire before the first reset are
left aside.

=============================================== ====== ============================================
Power-up value of the synchronizer outputs      Seeds  Runs failing
=============================================== ====== ============================================
``core_rst_n`` (``u_clk_reset_sync``) low       24     11 to 18 of the 18 on every seed
``core_rst_n`` high, the ``clk`` side's held    8      ``nominal_resets`` and ``slow_traffic`` on
reset (``u_coef_sets.held_rst_n``) low                 6 seeds (7, 9, 10, 28, 31, 39), none on 29
                                                       and 37
both high                                       8      none
=============================================== ====== ============================================

The side-by-side run's failure is the middle row. Seed 7, first wrong port
value, on both runs: the status read right after the second ``reg_rst_n`` of
the case, before any snapshot has been taken, returns a value that no
snapshot wrote.

.. code-block:: text

   nominal_resets, seed 7:  ERROR: register operation 22: rdata 64d3, expected 0000 under mask ffff (clk cycle 1303, 8346000)
                            BENCH FAIL: 1 errors
   slow_traffic, seed 7:    ERROR: register operation 22: rdata 64d3, expected 0000 under mask ffff (clk cycle 606, 61496000)
                            BENCH FAIL: 1 errors

``rsp_out_rdata`` comes from ``u_regfile.response_rdata_q``, which takes the
read mux, which reads ``STAT_BLOCKS`` from ``snap_blocks``, the output of
``u_coef_sets.snap_blocks_q``. That register held 0x64d3 from power-up. The
status snapshot, ``snap_recip_q``, ``snap_blocks_q``, ``snap_drops_q`` and
``snap_errors_q`` of ``teq_coef_sets``, is cleared only by the held reset
``held_rst_n`` (both pins low) and is clocked by ``snapshot_clk``, whose gate
opens only when a snapshot is taken. On seed 7 ``u_held_rst_sync.stage2_q``
powered up 0, so ``held_rst_n`` was low from the start and never fell, and the
gate stayed shut through the reset: all four registers kept their power-up
values (0x2352, 0x64d3, 0x6041, 1), and they were the only registers of the
design that did. The other sixteen runs take a snapshot before they read the
status, which overwrites them. On seeds 29 and 37 the same synchronizer
powered up low too, but the gate's enable powered up high, so
``snapshot_clk`` ticked once at the first edge, with the reset low, and
cleared them. Both RTLs of the side-by-side run have this gate, so both
failed.

In the first row the ``clk`` domain's reset itself makes no edge, and every
``clk`` register behind a gate keeps its power-up state: on seed 5 the live
sets (``u_coef_sets.g_slot[*]``), the pass-2 valid pipes of the regenerators,
demappers and scalers, the FIFO's ``accept_q``, ``claim_q`` and ``drops_q``,
the noise unit's reciprocals, the point tables' sequencers, the scheduler's
block contexts and its block count ``u_sched.blocks_q``. The first wrong port
values follow from those, for example:

.. code-block:: text

   workload, seed 1:        ERROR: block 0 word 0: LLR word 81f7e08208207e0, expected 7ec82fe277dfb0d (entry cycle 720) (clk cycle 1272, 8148000)
   nominal_resets, seed 8:  ERROR: register operation 30: rdata bd97, expected 0003 under mask ffff (clk cycle 2451, 15521000)

In the first, nine words come out ahead of block 0, shifted out of the
pass-2 valid pipes once ``pass2_clk`` first runs. In the second,
``u_sched.blocks_q`` powered up at 0xbd94 and counted three blocks from there.

The register side's resets (``reg_core_rst_n`` and ``u_regfile.held_rst_n``)
powered up low on many seeds too, and then the shadow registers behind their
gates kept their power-up values, but every run writes them before it reads
or commits them, so no run failed by them.

Verilator on release 1.2's bench fails more often, because its random start
also covers the bench's own ``rst_n`` and ``reg_rst_n``, so a pin that starts
at 0 makes no edge either. Its runs failed on the bench verdict on 8 of 8
seeds, but for ``acknowledged_reset``, ``carried``, ``reset_after_apply`` and
``stopped_commit`` on seeds 5 and 6.

None of this is a fault of the RTL: in silicon a flop whose ``RESET_B`` is low
clears whether or not the reset ever had an edge, and sign-off's netlist
simulation, which builds its cell models from Liberty, adds a power-on event
to every flop with a clear for this reason. The same argument makes the
assertions of the RTL that fire before the first reset (read and write in one
cycle of a memory, the cube units out of step, the FIFO's word count) a
matter of the random state before any reset, and not of the design.

Fix
---

The bench (commit f6b5ee8): both
resets are initialized high and fall together 200 ns after power-up, once
each clock has risen twice, so that every reset synchronizer shows 1 before
its output falls and every register sees the falling edge of its reset, as
it would see the level in silicon. 200 ns is a whole number of periods of
every clock the cases set (6.25, 25 and 100 ns), so every later event keeps
its phase against both clocks; the bench stops with BENCH FAIL if a clock is
too slow for two edges in it. Nothing is judged before the resets fall: the
register side's checks start then, and the ``clk`` side's start at the
release as before. The bench prints ``power-up reset: rst_n and reg_rst_n
asserted together at 200.0 ns`` at the fall. Every run and every check is
kept. The change touches only the bench and applies, with one line of
context, to release 1.2's bench and to the lane-count version of it.

From the four-state start every run prints the same lines as before, with
the new line added: the same words compared, blocks dropped, latencies and
drop cycles, and with ``+dump`` the same LLR words at the same cycles
(checked for ``resets +domain=reg``, ``stall``, ``nominal_resets`` and
``slow_traffic``). Sign-off's function checks on the mended bench, ``signoff
run --only design,bench,coverage,mutants -j 4``: design 14 of 14, bench 16 of
16, coverage 99.8% of lines and 98.7% of branches as before, mutants 2 of 2
(96.7% and 95.0%, survivors 3 and 95 as in release 1.2), in 11 min 30 s.

Before and after
----------------

Runs passing, of the seeds run. Before is release 1.2's bench, counted on its
verdict; after is the mended bench, counted as ``make powerup`` counts (BENCH
PASS last, no BENCH FAIL, no error after the power-up reset).

======================= ============== ============= ================= ================
Run                     Sim. before    Sim. after    Verilator before  Verilator after
                        (seeds 1-40)   (seeds 1-16)  (seeds 1-8)       (seeds 1-8)
======================= ============== ============= ================= ================
``workload``            16             16            0                 8
``duty``                16             16            0                 8
``commits``             16             16            0                 8
``resets +domain=clk``  16             16            0                 8
``resets +domain=reg``  16             16            0                 8
``stall``               16             16            0                 8
``noise``               17             16            0                 8
``corners``             16             16            0                 8
``chain``               16             16            0                 8
``limits``              16             16            0                 8
``carried``             22             16            2                 8
``stopped_commit``      22             16            2                 8
``stopped_snapshot``    17             16            0                 8
``slow_resets``         18             16            0                 8
``nominal_resets``      10             16            0                 8
``slow_traffic``        10             16            0                 8
``acknowledged_reset``  22             16            2                 8
``reset_after_apply``   22             16            2                 8
======================= ============== ============= ================= ================

On the mended bench Verilator's zero start, as sign-off runs it, passes all
eighteen runs with no assertion. Seed 7, the side-by-side run's case, after
the fix:

.. code-block:: text

   nominal_resets, seed 7:  power-up reset: rst_n and reg_rst_n asserted together at 200.0 ns
                            1328 LLR words compared, 0 blocks dropped, largest latency 585 cycles
                            BENCH PASS
   slow_traffic, seed 7:    (the same three lines)

The kept check
--------------

``make powerup`` (also run by ``make model`` after its sign-off runs, and by
CI as ``ci-powerup``) first runs the memory start bench, then the eighteen
runs for each seed of ``POWERUP_SEEDS`` (default ``1 2``), four side by side
(``POWERUP_JOBS``), through ``simulate_random`` in ``tools/tools.mk``, with
logs in ``build/powerup/``. ``tests/powerup/powerup.py`` takes the runs from
``design.json`` and the sign-off configuration and judges each log: the last
line is BENCH PASS, no line says BENCH FAIL, no error follows the power-up
reset line, the exit status is 0 or 1, and every line is one the bench or
the simulator is known to print. A missing log, a log that cannot be decoded
or a line of no known form fails the run, and any failed run fails the
target. The errors of the RTL's assertions before the power-up reset are
counted in its summary, not judged.

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - command
     - result
     - wall time
   * - ``make powerup``
     - 36 passed, 0 failed
     - 20 s
   * - ``make powerup POWERUP_SEEDS="1 2 3 4 5 6 7 8"``
     - 144 passed, 0 failed
     - 59 s
   * - ``make powerup POWERUP_FAULT=u_coef_sets.snap_blocks_q``
     - 30 passed, 6 failed, exit 2
     - 17 s

The times are on four runs side by side; a run takes 1 to 4 s. In CI the
check runs beside the sign-off checks and the flow.

Planted fault
-------------

``POWERUP_FAULT=u_coef_sets.snap_blocks_q`` copies the RTL with the reset line
of the register behind the side-by-side failure removed
(``tests/reset_x/drop_reset.py``, which now copies the netlist only when given
``--netlist``) and runs the check on the copy:

.. code-block:: text

   drop reset: rtl/teq_coef_sets.sv line 301 removed (snap_blocks_q <= 16'd0;) in build/powerup/fault/teq_coef_sets.sv
   resets_clk seed 1: fail: ERROR: register operation 66: rdata 0003, expected 0000 under mask ffff (clk cycle 7907, 49821000)
   resets_clk seed 2: fail: ERROR: register operation 66: rdata 0003, expected 0000 under mask ffff (clk cycle 7907, 49821000)
   nominal_resets seed 1: fail: ERROR: register operation 22: rdata 8f16, expected 0000 under mask ffff (clk cycle 1303, 8546000)
   nominal_resets seed 2: fail: ERROR: register operation 22: rdata 2c49, expected 0000 under mask ffff (clk cycle 1303, 8546000)
   slow_traffic seed 1: fail: ERROR: register operation 22: rdata 6a23, expected 0000 under mask ffff (clk cycle 606, 61696000)
   slow_traffic seed 2: fail: ERROR: register operation 22: rdata 2c49, expected 0000 under mask ffff (clk cycle 606, 61696000)
   powerup: 30 passed, 6 failed

In ``nominal_resets`` and ``slow_traffic`` the first status read returns the
register's power-up value, which differs with the seed; in ``resets_clk`` it
keeps a snapshot through both resets. The four-state runs of the same copy
fail these three runs too. Tried the same way and not kept: without its
reset, ``u_regfile.commit_level_q`` fails all eighteen runs on seed 2 and
none on seed 1, ``u_coef_sets.ack_q`` fails the two slow runs on both seeds,
``u_llr_fifo.written_q`` fails every run, and ``u_coef_sets.snap_ack_q`` and
``u_regfile.snap_level_q`` fail none on seeds 1 and 2.

At both sizes
-------------

With the lane parameter the check runs at either size, ``make powerup`` for
the two-lane macro and ``make TOP=menkar_teq_one_lane powerup`` for the
one-lane macro, each on its own design file's runs and extra bench, which
now hold ``reset_in_pass1`` and ``ring_threshold`` too (twenty-one runs at two
lanes, with ``noise_half_rate``; twenty at one lane). In CI of release 1.3
they passed 42 of 42 and 40 of 40 (``runs/ci.rst``). The planted fault at one
lane, ``make TOP=menkar_teq_one_lane powerup
POWERUP_FAULT=u_coef_sets.snap_blocks_q``, fails the same three runs on both
seeds::

   powerup: 34 passed, 6 failed

What was not checked
--------------------

* Only the RTL. The netlists are judged from random starts by sign-off's
  ``gatesim``, on the bench's twelve runs only.
* The check runs two seeds. Its runs covered 16 seeds in the project's simulator and 8 in
  Verilator once; a register whose power-up value matters only on rare
  values would need more.
* Nothing is judged in the 200 ns before the first reset, where the outputs
  and the RTL's assertions show the power-up state. The bench now asserts the
  resets from a high level at power-up; resets that are low from power-up, as
  the bench applied them before, are no longer simulated, and in silicon the
  two are the same.
* The clock-gate latches start from the simulator's random state like every
  other cell; a gate that opens at power-up was seen to clear its registers
  early (seeds 29 and 37), which the mended bench makes irrelevant.
* ``scan_en`` and ``test_mode`` are held at 0, as in every bench run.
* The Verilator runs with random starts are not part of the kept check.
