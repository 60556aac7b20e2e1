Testbench at one lane
=====================

The testbench now takes the lane count from the define ``LANES`` of the
design file's bench, 2 in ``design.json`` and 1 in ``design_one_lane.json``.
At one lane it instantiates ``menkar_teq_one_lane`` as ``dut`` and reads the
cases in ``tests/cases/one_lane``, which the reference model writes with one
sample per cycle. This record gives the runs at both sizes on the RTL of
release 1.2 and on the RTL of commit b116b1a, which made the lane count the
core's parameter, and the comparison of the noise reciprocal between the
sizes.

Runs
----

Sign-off's one-lane configuration did not exist yet, so the one-lane runs were
made with Verilator as sign-off makes them (``--binary --timing``, from the
project's root, each run's plusargs with ``+period_ns=6.25`` last) and with
the simulator through ``make bench``. Every row ran the twelve runs of the
bench and the six of the extra bench unless it says otherwise.

=========================== ====== ========== ============ ========== ======== ========
Run                         Lanes  RTL        Runs         symbols    latency  Time
                                                           per cycle  cycles
=========================== ====== ========== ============ ========== ======== ========
``so_bench2``               2      1.2        12 pass      2.0        585      20 s
``so_bench2_merged``        2      b116b1a    12 pass      2.0        585      17 s
``so_bench2_define``        2      b116b1a    12 pass      2.0        585      17 s
``extra2_merged``           2      b116b1a    6 + 1 pass   --         585      0.8 s
``bench/design``            2      b116b1a    18 pass      2.000      585      15.5 s
``vl_one_lane``             1      b116b1a    18 pass      1.000      585      2.0 s
``bench/design_one_lane``   1      b116b1a    18 pass      1.000      585      15.5 s
=========================== ====== ========== ============ ========== ======== ========

The ``so_`` rows are ``signoff run signoff/menkar_teq.toml --only
design,bench``, where the time is the bench check's own with the build, and
``so_bench2_define`` is the same with ``LANES`` given as 2 in
``design.json``, which sign-off passes as ``-DLANES=2``. ``extra2_merged`` and
``vl_one_lane`` ran sign-off's or an equal Verilator build directly, where the
time is the sum of the runs without the build (13.9 s at one lane).
``extra2_merged`` adds ``noise_half_rate`` to the extra bench's six. The
``bench/`` rows are ``make bench``, build and run together, and the one-lane
row took the extra bench's runs from a configuration of the six with
``LANES`` defined as 1. At two lanes each of the twelve runs printed the same
lines as release 1.2's bench on release 1.2's RTL (run ``so_bench2_base``),
apart from the line number of ``$finish``. ``stall`` prints no latency,
because its stalls hold words for up to 2,123 cycles, and it dropped the 8
blocks it expects at both sizes.

Noise reciprocal at both sizes
------------------------------

The one-lane ``noise`` carrier is sent to two lanes in ``noise_half_rate`` as
a pair every other cycle, so both sizes see the same 256 symbols in blocks
that open in the same cycles. The model gives the same error sum, reciprocal
and LLRs for every block and symbol, and the generator stops otherwise. Ten
blocks are below saturation, for example block 0 with S = 15,784,219 and
R = 4,353 at both sizes, and block 8 (sigma 1,500) with R = 907. The whole
table is in the README of ``tests/cases``. Both RTL sizes pass their run of
this carrier, word for word and in ``STAT_RECIP``.

``tests/same_carrier_fault.py`` forms the one-lane reciprocal as c 2^29 / S,
the two-lane form of releases 1.0 to 1.2 read with c cycles. The comparison
then fails on its first block:

.. code-block:: text

   comparison failed as it should: block 0: reciprocal 8707 at one lane, 4353 at two lanes (256 symbols, error sum 15784219)

The same fault was planted in a copy of the RTL (``block_symbols`` in
``teq_noise_est`` taken as twice the cycle count at one lane). The one-lane
bench failed ``noise``, ``workload`` and ``limits`` on their first word, for
example in ``noise``:

.. code-block:: text

   ERROR: block 0 word 0: LLR word 2081079e, expected 208083cf (entry cycle 720) (clk cycle 1305, 8354000)
   BENCH FAIL: 20 errors, stopped

The RTL of commit b116b1a and the model agree at one lane in every word of
the eighteen runs, so no mismatch is left to judge against the
specification.

Not checked
-----------

Sign-off's own one-lane run (``signoff run signoff/menkar_teq_one_lane.toml
--only design,bench``) was not made, because the configuration did not exist.
Coverage, mutants and gate-level runs at one lane were not made either.
``noise_half_rate`` is not one of sign-off's runs at two lanes. The design
file's bench holds twelve runs and the extra bench is the configuration's, so
it ran here only directly and through ``make bench`` with a design file of
that one run.
