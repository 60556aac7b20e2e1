Noise reciprocal and LLR FIFO repair of release 1.6
====================================================

Release 1.5 had three faults in its function at both sizes, all seen at the
ports with input that the specification allows. Release 1.6 repairs them in
the RTL and lays out both macros again from it. This record gives the cause
and fix of each fault, the runs that show them before and after, the new
layouts and their recorded figures, and what was not checked. T is the ``clk``
edge that takes a block's first pair.

Faults and fixes
----------------

**A full block followed at once by a short block lost its reciprocal.** The
noise estimator had one divider and restarted it at each close of a pass-1
error sum (edge T+c+284). Blocks close by time, so a full block followed at
once by a block of k pairs closes only k cycles before it, while a division
takes 15 steps. For k from 1 to 14 the second close restarted the division of
the first, so the full block's reciprocal was never written and all its LLRs
took the register's old value, 0 after ``rst_n``. The assertion "a block
closed while the previous division ran" fired as well. The comment above it
counted block windows (256 cycles apart) where the closes of pass 1 matter.
Now a close that comes during a division waits and is divided next
(``pending`` in ``teq_noise_est``). At most one block can wait, and its
result is written by edge T+315 of its own opening.

**The last words of a block took the reciprocal of the block two later.** The
result was written into the register of the block's parity as its division
ended. A block C of 1 to about 20 pairs opening as the block B after a full
block A closed has A's parity, and its division ended at T(C)+c+299, while A's
pass 2 still scaled words up to T(A)+831. Now each result waits in a result
register of its parity and moves to the scaler's register when the block's
first pair enters the pass-2 demapper (edge T+556). The same parity's next
move is at T+1068 at the earliest. A full block's result is written at edge
T+555 at the latest, one cycle before its move, and a second assertion fails
any move while a division of that parity runs or waits.

**The LLR FIFO lost output cycles and dropped blocks that it should keep.** The
read side fetched only in cycles without a bank write and only whole pairs
from an even address. On a continuous carrier the pair writes take every other
cycle, so there was one two-word fetch slot every two cycles and no slack.
With six skid entries and three cycles from fetch to push, one missed take at
a stall left the room one word short at the next slot, the two-word fetch was
refused whole, and the skid buffer ran dry two cycles later. Each stall then
cost two or three cycles, and the lone write of an odd block's last word took
a fetch slot in the same way. Deepening the skid buffer to eight entries
removed the lost cycles in these cases but took more fetched words out of the
drop rule's count and changed a drop decision, so it was not used. Now any
word is staged for the next and the two are written together, each bank at
its own address, and a fetch takes the next one or two words from each bank
that no write takes in that cycle, from any address and as far as the skid
buffer has room. The drop rule's count is unchanged.

Before and after, at the ports
------------------------------

Probe runs of the testbench (two lanes, the same at one lane) compared the
released RTL with the repaired RTL. Latency is a word's exit cycle less its
pair's entry cycle, and a gap is a cycle with ``llr_ready`` high in which a
word was due (entry plus 585) and ``llr_valid`` was low.

==================================================== ===================== =====================
Input                                                release 1.5           release 1.6
==================================================== ===================== =====================
256 pairs, then 1, 7 or 14 pairs                     words of 0, assertion all words as model
256, 163 and 7 pairs, third opening as second closes tail words mismatch   all words as model
continuous, ``llr_ready`` low at T+609               1 gap, latency 587    0 gaps, latency 586
continuous 50 blocks, one stall cycle in 100         141 gaps, latency 841 0 gaps, latency 713
256, 255, 256 pairs, 37 stall cycles                 2 gaps, latency 624   0 gaps, latency 622
256, 255, 256 and 101 pairs, no stall                255-pair block 586    every word 585
255 pairs, idle, 77 pairs, idle, 86 pairs            585                   585
==================================================== ===================== =====================

The project's testbench now holds these inputs as four runs of the extra
bench at both sizes (``short_block``, ``third_short``, ``stall_gapless``,
``sparse_stalls``, described in the README of the testbench cases). The last two
switch on the bench's output-rate check. ``make test-repair-cases`` runs the
four on release 1.5's RTL (commit 50ef690) with the current bench and passes
only if each fails with the failure its case is written for::

    FAILS AS EXPECTED  stall_gapless  ERROR: no LLR word at clk cycle 1338: block 0 word 32 was due at cycle 1337
    FAILS AS EXPECTED  sparse_stalls  ERROR: no LLR word at clk cycle 1364: block 0 word 58 was due at cycle 1363
    test-repair-cases: menkar_teq, 0 of 4 runs missed
    test-repair-cases: menkar_teq_one_lane, 0 of 4 runs missed

On release 1.5's RTL ``short_block`` read ``LLR word 000000000000000,
expected d1fe9fd077df410`` for block 0 word 0, ``third_short`` went wrong from
block 0 word 237 (word 223 at one lane), and a diagnostic run of
``sparse_stalls`` without the error limit showed 153 gaps, a largest latency
of 918 cycles and block 44 dropped (``STAT_DROPS`` 1, ``STAT_ERRORS`` 0x0005).
On the repaired RTL ``make bench`` passed 27 of 27 runs at two lanes and 26 of
26 at one lane, and sign-off's ``bench``, ``coverage`` and ``mutants``
passed at both sizes (below).

The new layouts
---------------

The repair changes logic that the spare cells cannot hold, so both macros were
laid out again from the RTL with the flow of release 1.4, spares included,
and ``REVISION`` reads 2. The metal-only stage of release 1.5 is not part of
this build. Both layouts were built at eight threads from commit b5eb68b.

======================================= ================ ================ ================ ================
Figure                                  1.5, two lanes   1.6, two lanes   1.5, one lane    1.6, one lane
======================================= ================ ================ ================ ================
setup slack, slow, ``func``             +0.359 ns        +0.379 ns        +0.527 ns        +0.560 ns
hold slack, worst mode and corner       +0.014 ns        +0.018 ns        +0.029 ns        +0.024 ns
power, workload                         172.644 mW       173.316 mW       90.910 mW        90.640 mW
cell area                               1,839,279 um2    1,849,670 um2    1,043,171 um2    1,048,680 um2
synthesized cells                       97,980           98,242           53,672           53,970
placed cells (flow report)              114,646          115,327          62,886           63,160
wire length                             5,674,240 um     5,744,350 um     2,958,244 um     2,945,050 um
timed and excepted endpoints            58,567 and 5,870 58,809 and 5,934 36,319 and 5,562 36,561 and 5,626
global route overflow, last round       1,990 on 1,383   509 on 363       64 on 54         9 on 9
router violations                       0                0                0                0
======================================= ================ ================ ================ ================

Release 1.5's figures are those of S22 and S23 on release 1.4's base (setup,
hold, power) and of S18 and S19 (the others). Release 1.6's are those of the
record runs S24 and S25 (``runs/signoff.rst``), and the overflow is the
global router's final report in the flow's route log. The two-lane layout
meets its goals by small margins: 330 um2 under the 1,850,000 um2 cell area
goal, 0.43 mW under the 173.75 mW power goal and 673 placed instances under
116,000. Cell area rose by 10,391 um2 at two lanes. The new result
registers, staging multiplexers and per-bank addresses account for part of it
and repair cells, which move with any change of the layout's inputs, for the
rest; the split was not measured.

The flow's route gate passed on both layouts (two lanes: setup +0.304 ns and
hold +0.021 ns at the gate's fast corner, 114,587 nets routed, 0 router
violations; one lane +0.491 and +0.028 ns).

Mutants
-------

Sign-off's ``mutants`` on the repaired RTL caught 29 of 30 in all and 19 of 20
in control logic at two lanes, and 26 of 30 and 19 of 20 at one lane, with
the release bars' own-bench counting. The survivors are those of release 1.5
under new numbers, since the draw follows the RTL: at two lanes 5 (the
``ack_q && !commit_req_sync`` condition where ``busy_q`` falls, 6 before) and
93 (the ``c_r`` case match of ``u_points_pass2``, 95 before), at one lane 10,
18 and 102 (``pass2_drain_q - 6'd1``, 105 before) besides the two that only
the extra bench kills (``runs/mutants.rst``). None is in the repaired units.

Not checked
-----------

* The four new runs are extra-bench runs, so sign-off runs them in
  ``coverage`` and ``mutants`` on the RTL and not on the netlists. The
  netlists rest on the equivalence proofs (``make equiv``) and sign-off's
  ``rtl`` check for these cases.
* The bound of a waiting commit's end (5 T\ :sub:`clk` + 6 T\ :sub:`reg`,
  interface document, When the commit applies) was worked out from the
  handshake, and the
  testbench's commit runs saw the handshake end 104 to 117 ns after the
  acknowledge rose, inside it; the worst clock phase was not searched.
* The one-cycle margin of a full block's reciprocal holds by the fixed
  schedule and is checked by the assertion in every RTL run, not by timing.
