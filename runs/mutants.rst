Surviving mutants of the sign-off draw
======================================

Sign-off's mutant check draws 30 mutants over all of menkar_teq's RTL and 20
more in its control logic, and runs the testbench's runs against each. The
draw is pinned, so an ``--only mutants`` run repeats it exactly. The last whole
sign-off run left five survivors. This record follows each of them to a test
or a proof, or says why it still survives.

============================ ========= ===================================================
Survivor                     Draw      Change
============================ ========= ===================================================
18                           all       ``u_regfile.g_shadow_gate[3]``, the clock gate of
                                       ``RADIUS3``, clocked by the inverted ``reg_clk``
28                           all       ``teq_llr_scale.sv`` line 64, bit 3 of the lower
                                       limit inverted in lane 1 (-8184 for -8192)
93                           control   ``teq_noise_est.sv`` line 68, the enable of
                                       ``block_parity`` stuck at 1
94                           control   ``u_coef_sets.u_commit_req_sync.stage1_q`` without
                                       its reset
95                           control   ``teq_points.sv`` line 155, the ``3'd0`` match
                                       inverted for ``c_r`` in ``u_points_pass2``
============================ ========= ===================================================

Before and after
----------------

Both figures come from ``signoff run signoff/menkar_teq.toml --only mutants
-j 4``. The "before" run judged an export of commit 1464f34, whose bench has
the nine runs up to ``chain``. The "after" run judged the working tree at
commit 6b4b012, whose RTL, bench and cases are those of commit 4091358, which
added the runs ``limits`` and ``carried``. Both runs drew the same mutants, proved
mutants 19 and 29 equivalent and set mutant 100 aside as a RAM's idle pins,
so each was redrawn.

=================== ============== ================ =========================== ========
Run                 All (bar 26)   Control (bar 14) Survivors                   Time
=================== ============== ================ =========================== ========
``mut_before``      28 of 30       17 of 20         18, 28, 93, 94, 95          649 s
``mut_now``         29 of 30       18 of 20         18, 93, 95                  592 s
=================== ============== ================ =========================== ========

The time is the mutant check's own, on four cores beside other jobs. The whole
command took 10 min 51 s and 9 min 53 s.

Killed by the new runs
----------------------

Mutant 28 moves the scaler's lower limit of LLR 3 in lane 1 by eight steps.
Only LLRs whose upper bits lie between -8192 and -8185 see it, and none of the
earlier runs made one. ``test=limits`` drives both lanes to every value from
-8196 to -8185 in each label bit, with reciprocals that put the limit on a
rounding tie, and fails on 14 words (first at block 0, word 1: ``0208030c08600c3``
for ``0218030c08600c3``).

Mutant 94 leaves the first flop of the commit request's synchronizer on the
``clk`` side without reset. It shows only when ``rst_n`` falls while a commit
request is high. The flop then keeps the request through the reset, so the
``clk`` side sees it a cycle early and the first block after the reset takes
the new set instead of the cleared one. ``test=carried`` holds a commit
through ``rst_n`` with the first pair on the first accepting edge, and stops
at 20 errors from block 5, the first block after the reset.

The three survivors
-------------------

Mutant 18 clocks the ``RADIUS3`` shadow register on the falling edge of
``reg_clk`` in the middle of the decode cycle, where the real gate clocks it on
the next rising edge. Both take the same ``wdata_q``, so the register only
changes half a cycle early. Nothing samples it in that half cycle. The read
path samples it on rising edges, and on the edge where the two differ the
response register takes zero, because the request is the write itself. The
``clk`` side copies the shadow bus only on a commit, and a commit cannot be
decoded before the cycle after the write. A ``reg_rst_n`` pulse during a
commit (review finding S2) does not open a gap either. After the pulse the
register side refuses writes until its busy level, which resets to busy, has
been sampled two edges after its reset synchronizer releases. By then the
``clk`` side has been busy for several ``clk`` cycles. That argument needs ``clk`` to keep ticking
at its period. With the clocks free to run at any ratio, the ``clk`` side
could take the request and then stand still while the register side leaves
reset and accepts a write, and a copy in the early half cycle would differ.

Mutant 93 takes ``block_parity`` in every cycle, so the division of a block
uses the parity of its last pair instead of its first. Pass 1 reads a block
with the parity that ``p1_parity_q`` holds from the read's start to its end,
and the next block cannot start its read before the last one ends, because
blocks close at least 256 cycles apart and a block has at most 256 pairs. The
first and last pair of a block therefore carry the same parity.

Mutant 95 loads pass 2's ``c_r`` of a slot on product steps 1 to 6 instead of
step 0. The value is the same, because ``slot_radius3`` changes only with a
load of that slot, which restarts its computation. ``c_r`` thus reaches its
value one cycle later than before, within the 16 cycles in which the slot is
recomputed. The specification (section Coefficient sets) uses a slot at the
earliest 260 cycles after its load, and a slot is loaded only while no block
of it is in flight, so pass 2 never reads ``c_r`` in that cycle.

No test can kill any of the three if this reasoning holds, so we tried to
prove each with ``make mutant-proof-N``. It writes the hand edit into a copy of
the RTL (``tests/mutants/apply_mutant.py``), synthesizes the copy and checks
it for equivalence against the RTL at every output and memory pin, from both
resets low together and with ``scan_en`` and ``test_mode`` at 0. We compared
each hand edit with the draw's description and with the Yosys reading that
sign-off simulates: 18 inverts the clock at the gate cell of index 3 alone, 93
moves only ``block_parity`` out of the enable, and 95 changes only ``c_r`` in
a copy of ``teq_points`` used by ``u_points_pass2``. All eleven bench runs
pass on each edited copy, as they do on the drawn mutants.

Proof runs
----------

The runs used four threads and, unless the table says otherwise, a budget of
900 s, two or three at a time beside layout runs. The checker's own lines are kept with the tool files, in
``tools/logs/mutant_proofs.txt``.

=============================== ============================================ ==========
Run                             Verdict of the equivalence checker           Wall time
=============================== ============================================ ==========
``make mutant-proof-none``      equivalent (exit 0), 107 outputs and 1,898   2 min 33 s
                                memory pins compared
``make mutant-proof-18``        no answer (exit 2), budget spent; it notes   15 min 28 s
                                that the designs differ if the clocks do
                                not tick in step at first
``make mutant-proof-93``        no answer (exit 2), no relation between the  13 min 9 s
                                registers found within the budget
``make mutant-proof-95``        no answer (exit 2), the same                 13 min 9 s
``make mutant-proof-28``        no answer (exit 2), no run found that        13 min 39 s
                                reaches a difference
``make mutant-proof-110``       not equivalent (exit 1), a difference at     2 min 46 s
                                ``rsp_out_error`` after 18 frames
93 with a budget of 1800 s      no answer (exit 2), as at 900 s              23 min 23 s
18 with the reset in ticks      no answer (exit 2), no relation found        13 min 6 s
=============================== ============================================ ==========

The RTL as it is passes, so the job itself can prove this design. Mutants 28
and 110 are killed by the bench, and neither passes. Mutant 110 (an unmapped
register address accepted) is shallow, and the checker reports the difference
at the chain's error output. Mutant 28 shows only for LLRs within eight
values of the scaler's lower limit, which only a long run through the datapath
brings to the scaler, and the checker found no such run within its budget. An answer of exit 2 thus says nothing either way, and we
count it as no proof.

Mutant 93 ended the same way with twice the budget (``MUTANT_BUDGET_S=1800``).
In the runs of 93 and 95 the checker reports that its own traces made the mutated
registers differ without any output showing it, which agrees with the
reasoning above but proves nothing.

Mutant 18's first run was cut short by the clocks. The checker noted that the
designs differ if the two clocks do not tick in step at first, and that with
two clocks the reset is not counted in ticks. We ran it once more by hand, on
the same netlist, with a variant of the job that holds the reset for one tick
of each clock (the last row). That run no longer stopped at the clocks, but it
ended without an answer like 93 and 95. The variant is not committed, because
it decided nothing.

Power-up of the unreset registers
---------------------------------

For 93 and 95 the checker suggested that the proof might hold if what the
registers without a reset hold were chosen after the reset. We did not take
that setting. The checker counts it among the settings that let something off,
and under it the checker may pick those values once it has seen the reset. A
real device powers up before its reset, in any state, and the question here
is whether the mutant and the RTL differ from the same power-up state, for
every such state. A pass under that setting would not cover every one.

The checker has a second setting that does fit the question. The registers
that no reset sets power up alike in both designs, or as complements where
the checker pairs a bit with the complement of its partner. Every such state
is taken, and a register that the checker cannot pair must never show at a
port. We ran it as a second job (``make mutant-proof-N
MUTANT_JOB=tools/mutant_equiv_coupled.yaml``) on the unmutated RTL, on mutant
110 and on 93 and 95, with a budget of 1800 s, four threads and two runs at a
time beside layout runs.

=============================== ============================================ ==========
Run, second job                 Verdict of the equivalence checker           Wall time
=============================== ============================================ ==========
unmutated RTL                   equivalent (exit 0), 107 outputs and 1,898   3 min 43 s
                                memory pins compared
110                             not equivalent (exit 1), a difference at     2 min 23 s
                                ``rsp_out_error`` after 18 frames
93                              no answer (exit 2), no relation between the  23 min 49 s
                                registers found in 1,393 s of search
95                              no answer (exit 2), the same in 1,398 s      23 min 52 s
=============================== ============================================ ==========

The second job passes the RTL and finds mutant 110, so it can fail. It did not
decide 93 or 95. Both ended as they had with the first job, with runs in
which the mutated registers differ and no port shows it, and the checker no
longer suggested another setting. Note that with two clocks the checker counts
no clock edge while the resets are held, in either job, so the unreset
registers leave the reset as they powered up. A pass would therefore not have
covered a reset during which a clock runs and a mutant loads one of them.

The checker has no setting that states the clock periods, which mutant 18
needs. Its settings for two clocks say only which ticks the reset counts, or
have both clocks timed against each other as related clocks, and ``clk``
(6.25 ns) and ``reg_clk`` (25 ns) are asynchronous. Mutant 18 was therefore
not run again.

What still survives
-------------------

Mutants 18, 93 and 95 still survive, and none of them is proved. The reasons
above say why no output can change under the specification's clocks and
resets, but the checker did not confirm them with either job. For 93 and 95 it
would need an invariant that spans the scheduler and about 20 pipeline stages
(93) or the 896-cycle flight window of a slot (95), and coupling the power-up
of the unreset registers did not supply one. For 18 it would need a relation
between the two clock periods, which it has no setting for. The bars are met
without them (29 of 30 and 18 of 20).

We found one weakness of the design by this reasoning. The held shadow bus
relies on the clock ratio during a ``reg_rst_n`` pulse, as described for
mutant 18. Under the specified periods of 6.25 ns and 25 ns it cannot be
reached, and the RTL's own ``shadow_held`` assertion would fail if it were.

Coverage
--------

CI now runs coverage with the function checks. We ran ``signoff run
signoff/menkar_teq.toml --only coverage -j 4 --out build/mut_cov`` on the same
tree. It passed in 34 s (36 s for the whole command), with 1,231 of 1,233 lines
(99.8%) and 430 of 436 branches (98.6%) reached. The two lines not reached are
``teq_points.sv`` lines 47 and 48, where both slots are pending and the older
one is chosen. Of the six branches not reached, five need ``test_mode`` high,
which the bench holds at 0, and the sixth is that same choice.

Release 1.1
-----------

The ECO changes the RTL of ``teq_regfile`` and ``teq_coef_sets``, so its
configuration draws its mutants from the patched RTL, with the eleven runs and
the seven handshake runs of the extra bench. On the patched RTL with the
patched testbench the bars are met (2 of 2 items), and four mutants survive:
18, 93 and 95 as in release 1.0, and a new one, mutant 3, which inverts the
condition ``ack_q && !commit_req_sync`` under which ``busy_q`` falls.

Mutant 3 changes only when the busy level falls. With the fix, the register
side refuses while its own commit level, the synchronized busy level or the
synchronized acknowledge is high, and the level or the acknowledge is high
whenever the busy level is, so the busy level alone never decides a refusal
or a ``COMMIT`` read. Inside the ``clk`` side, the mutant lets the busy level
fall while a commit is pending, so that a commit applied in such a cycle keeps
``pending_q`` high and copies the same held shadow values into the free set
once more. Both sets then hold the committed values, and every block uses the
same set as without the mutant. We found no run that tells the two apart, and
no proof was attempted, so it stays a survivor with this reasoning.

The weakness that the reasoning for mutant 18 found in release 1.0, the held
shadow bus relying on the clock ratio during a ``reg_rst_n`` pulse, is the
fault that the ECO fixes (record ``eco``). On the patched RTL a ``reg_rst_n``
pulse keeps the commit level, so the register side refuses every shadow write
from the ``COMMIT`` write until the commit has ended, at any clock ratio, and a
copy can never fall in the half cycle in which mutant 18's register is early.
Mutant 18 still survives, as expected from that argument, which no longer
needs the clocks' ratio. It is not proved.

Release 1.2
-----------

Release 1.2 puts 25 register groups of five units behind clock gates (record
``recovery``), so the draw was made again on the gated RTL with the locked
testbench, its twelve bench runs and six extra-bench runs: ``signoff run
signoff/menkar_teq.toml -j 6 --only mutants``. The bars are met: 29 of 30 in
all (96.7%) and 19 of 20 in control logic (95.0%). Two mutants survive, and
both are release 1.1's in new places:

============================ ========= ===================================================
Survivor                     Draw      Change
============================ ========= ===================================================
3                            all       ``teq_coef_sets.sv`` line 169, ``ack_q &&
                                       !commit_req_sync`` inverted where ``busy_q``
                                       falls (release 1.1's mutant 3)
95                           control   ``teq_points.sv`` line 184, the ``3'd0`` match
                                       inverted for ``c_r`` in ``u_points_pass2``
                                       (release 1.0's mutant 95, moved from line 155)
============================ ========= ===================================================

The reasoning above for both still holds, and neither is proved. The draw no
longer holds release 1.0's mutants 18 and 93, because the gated RTL changes
what the draw picks. Its slots 18 and 93 now hold ``u_busy_sync.stage1_q``
without reset, which the check proved equivalent and redrew, and the enable of
``ctx_wait_q`` stuck at 1, which ``test=limits`` kills. The new gates' enables
were drawn too: ``u_stage_gate`` stuck at 0, the entry enables of
``g_queue`` and the load of ``next_q`` were all killed. One mutant of a gate's
test enable pin was set aside by the check's scan-mode rule.

Release 1.3
-----------

Release 1.3 builds two macros from one RTL, ``menkar_teq`` with two lanes and
``menkar_teq_one_lane`` with one, and the mutant check draws for each size from
its own sign-off configuration. Both sizes met the bars, but two mutants
survived at two lanes and five at one lane. Two of them change what the
specification defines at the ports, and two new runs of the extra bench now
kill them. The other five are reasoned equivalent at the ports. None of the
five is proved.

Survivors
~~~~~~~~~

========== ======== ========= ========================================== ===============================
Size       Survivor Draw      Change                                     Verdict
========== ======== ========= ========================================== ===============================
two lanes  6        all       ``teq_coef_sets.sv`` line 169, ``ack_q &&  equivalent by reasoning
                              !commit_req_sync`` inverted where
                              ``busy_q`` falls
two lanes  95       control   ``teq_points.sv`` line 184, the ``3'd0``   equivalent by reasoning
                              match inverted for ``c_r`` in
                              ``u_points_pass2``
one lane   4        all       ``teq_noise_est.sv`` line 76,              killed by ``reset_in_pass1``
                              ``pair_valid`` stuck at 1 in
                              ``closing``
one lane   10       all       ``teq_coef_sets.sv`` line 170, the value   equivalent by reasoning
                              after ``busy_q <= 1'b0`` inverted
one lane   18       all       ``teq_reset_sync.sv`` line 24,             equivalent by reasoning
                              ``test_mode`` stuck at 1 in
                              ``u_regfile.u_held_rst_sync``
one lane   27       all       ``teq_points.sv`` line 158, bit 5 of       killed by ``ring_threshold``
                              ``square_cross`` stuck at 0 in
                              ``u_points_pass1``
one lane   105      control   ``teq_sched.sv`` line 456, ``6'd1`` read   equivalent by reasoning
                              as ``6'd0`` in ``pass2_drain_q - 6'd1``
========== ======== ========= ========================================== ===============================

Killed by the new runs
~~~~~~~~~~~~~~~~~~~~~~

Mutant 4 closes a block's error sum whenever ``pair_last`` is high, valid or
not. The side band of pass 1 carries no valid bit of its own, and the pass-1
clock gate shuts with ``rst_n``, so when ``rst_n`` comes while a block's last
pair is still in the demapper, its ``last`` flag waits there with the valid
bits cleared. The next block's pass 1 opens the gate and pushes the stale flag
out, and the mutant then divides whatever the sum held before the reset. That
writes ``STAT_RECIP`` and can set the sticky saturation bit of
``STAT_ERRORS``, which the specification says ``rst_n`` clears. The case
``reset_in_pass1`` sends a noiseless block of 40 pairs, asserts ``rst_n`` for
8 cycles from 10 cycles after pass 1 reads its last pair, commits again and
sends a noisy block. The generator stops unless the cut block would saturate
and the noisy one does not. On the mutant the snapshot reads ``STAT_ERRORS`` as
2::

   ERROR: register operation 24: rdata 0002, expected 0000 under mask ffff (clk cycle 2715, 17371000)
   BENCH FAIL: 1 errors

Mutant 27 lowers pass 1's square of ``RADIUS2`` by 4096 whenever bit 5 of the
squarer's cross product is set, as it is for a ``RADIUS2`` of 909. Samples up
to 4096 below that square then take the outer ring's candidates in pass 1.
With the rings far apart (``corners`` uses 320, 909 and 1686) only LLRs above
the soft mapper's weight limit change, so the soft symbols and the output stay
the same. The case ``ring_threshold`` puts every sample of a 32APSK block in
that band, in all octants, with rings at 860, 909 and 960 and a unit centre
tap. The nearest point and the weakest LLR then change in pass 1, and the
mutant fails from the first word::

   ERROR: block 0 word 0: LLR word 1681f7e8, expected 3ea1f7f8 (entry cycle 720) (clk cycle 1305, 8554000)

Both lines come from repeating each mutant's last run (``mutants/runs/4.log.cmd``
and ``27.log.cmd``) of the one-lane check ``so_mut1_new`` below. Both cases
are written at both sizes and run in the extra bench of both configurations.
They pass on the RTL in ``signoff run CONFIG --only design,bench,coverage -j 4``
for each size (``so_func2`` and ``so_func1``, 16 of 16 bench items and 3 of 3
coverage items each) and from random power-up states in ``make powerup`` (42
of 42 runs) and ``make TOP=menkar_teq_one_lane powerup`` (40 of 40). Each case
takes under 0.1 s of simulation, so the extra bench stays far inside its 40 s.

The one-lane power-up check had not run before: the simulator wants a model
for every memory that the wrapper names, also in the branches that are not
taken, and it got only the one-lane memories. It now gets all four widths, and
its memory start judges the 16-bit memory too (4 of 4).

Equivalent at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Mutants 6 and 10 give the same next state: the busy level falls in every busy
cycle without an apply unless the acknowledge is up with the request low.
While a commit waits, busy then toggles, and a commit applied in a cycle with
busy low leaves the pending bit set, so the set is copied into the other slot
once more within the next two cycles if that slot is free and the datapath is
idle or a block opens. Blocks open at least 256 cycles apart, so that only
follows an idle apply, and then both slots hold the committed set and every
block uses the same values, with the two slot indices exchanged. At the
register side ``COMMIT`` bit 1 and the refusals follow the commit level or the
synchronized acknowledge, one of which is high whenever busy is, in the RTL
and in the mutant. This is release 1.1's reasoning for the same change.

Mutant 95 still loads pass 2's ``c_r`` of a slot one product step late, as in
release 1.0. It holds the same value as the RTL's from step 1 of each
computation, within 16 cycles of the slot's last load, and pass 2 reads a slot
no earlier than 544 cycles after a block of it opens.

Mutant 18 releases the register side's held reset at once instead of two
``reg_clk`` edges after the first of the two pins rises. In those two edges
every input of the held registers is at its reset value: the commit and
snapshot levels can only be set by a request that the register side takes,
and it takes none before edge 3 after ``reg_rst_n``, while the ``clk`` side's
busy level and acknowledges were cleared by the same reset and rise only after
a commit or snapshot request.

Mutant 105 never lets ``pass2_drain_q`` fall, so pass 2's clock gate stays
open after the first pass 2. Behind that gate are the regenerator, pass 2's
demapper and the scaler, feed-forward pipelines in which every stage takes the
one before it on each clock. A word at the scaler's output therefore depends
only on what entered the pipeline 34 cycles earlier and on the live sets and
reciprocals, which are outside the gate. The RTL opens the gate in the cycle
after pass 2's first read, before that read's data reaches the first gated
stage, and shuts it 37 cycles after the last read, once the last word has left.
Clocking the pipelines in more cycles only changes stages whose valid bit is 0.

Proofs
~~~~~~

``tests/mutants/apply_mutant.py`` names its hand edits by place now, because
release 1.0's edits for 93 and 95 no longer match the RTL and the numbers
differ between the sizes: ``coef_sets_169`` stands for 6 and 10,
``points_184`` for 95, ``reset_sync_24`` for 18 and ``sched_456`` for 105.
Each edit applies to the current RTL of both sizes.

Only ``reset_sync_24`` was tried, as the one whose difference lies closest to
the ports, with ``make TOP=menkar_teq_one_lane mutant-proof-reset_sync_24
MUTANT_BUDGET_S=600`` on four threads. It took 8 min 41 s and ended without an
answer (exit 2): the budget ran out with no relation found between the
registers, runs in which paired registers differed without a port showing it,
and registers of the RTL that the reset leaves unset still unknown. We count
that as no proof. Later ``make TOP=menkar_teq_one_lane
mutant-proof-coef_sets_169`` (mutant 10 at one lane, the same change as
mutant 6 at two lanes) ran with the default budget of 900 s on four threads,
beside a whole sign-off run, and ended the same way (exit 2): the search for a
relation between the registers used up its share at 765 s with none found.
That is no proof either. ``make mutant-proof-points_184`` (mutant 95 at two
lanes) ran the same way and ended without an answer at 796 s. ``make
TOP=menkar_teq_one_lane mutant-proof-sched_456`` (mutant 105) ended with a
difference: the checker, run from reset, found the mutant's data input bit 20
of LLR bank 1 (``u_core.u_llr_fifo.g_bank[1]``, ``A_DIN[20]``) different from
the RTL's in frame 1278. The proof compares every memory input as an output,
also in cycles where the bank is not written, and its witness holds only the
last frame's inputs, so whether that word is written was not established.
The reasoning above expects a difference only in stages whose valid bit is 0,
which would match an unwritten data input, but this was not shown. Mutant 105
therefore stands neither proved equivalent nor shown to reach a port, and its
entry "equivalent by reasoning" rests on the reasoning alone. Release 1.0's
runs of the same kind ended without an answer too.

Before and after
~~~~~~~~~~~~~~~~

Each run is ``signoff run CONFIG --only mutants -j 4 --out build/NAME`` on
four threads. The "before" runs judged the RTL and bench of commit 8258fca.
``one_lane_so_mut`` is an earlier run of the same check on that RTL whose
folder was kept, and its logs name another checkout. The "after" runs judged
the same RTL with the two new cases (commit 5259f74 and later). Each pair drew
the same mutants. At two lanes both runs proved mutants in ``all`` (2) and
``control`` (1) equivalent and set mutant 102 aside as a RAM's idle pins, and
at one lane both set a control mutant aside by the same rule (90 in the
"after" run).

========== ==================== ============== ================== ==================== ======
Size       Run                  All (bar 85%)  Control (bar 70%)  Survivors            Time
========== ==================== ============== ================== ==================== ======
two lanes  ``so_mut2``          29 of 30       19 of 20           6, 95                623 s
two lanes  ``so_mut2_new``      29 of 30       19 of 20           6, 95                612 s
one lane   ``one_lane_so_mut``  26 of 30       19 of 20           4, 10, 18, 27, 105   389 s
one lane   ``so_mut1_new``      28 of 30       19 of 20           10, 18, 105          371 s
========== ==================== ============== ================== ==================== ======

What still survives
~~~~~~~~~~~~~~~~~~~

At two lanes mutants 6 and 95 survive, and at one lane mutants 10, 18 and 105.
All five are equivalent at the ports by the reasoning above, and none is
proved. Mutants 6 and 10 are the same change at the two sizes. The two-lane
draw holds no mutant like 4 or 27, so the new cases add nothing to its count,
but they run there too.

With ``--release`` the extra bench does not count, so the one-lane release
runs S11 and S13 drew the same mutants and found 4 and 27 alive as well: 26
of 30 caught in all (bar 85%) and 19 of 20 in control logic. Only the extra
bench's ``reset_in_pass1`` and ``ring_threshold`` kill those two, and the
design file's bench holds its twelve runs already. The two-lane release run
S10 found 6 and 95, as without the release bars.

Release 1.6
~~~~~~~~~~~

The repaired noise estimator and LLR FIFO change the RTL, so the draw of
release 1.6 numbers its mutants differently. ``signoff run --only
lock,design,bench,coverage,mutants`` on commit a7da832 caught 29 of 30 in all
and 19 of 20 in control logic at two lanes (443 s), with survivors 5 and 93,
which are mutants 6 and 95 above. At one lane it caught 28 of 30 and 19 of 20
with the extra bench and 26 of 30 by the design's own bench (268 s), with
survivors 10, 18 and 102, which is mutant 105 above, and the two that only the
extra bench kills. No mutant of the draw in ``teq_noise_est`` or
``teq_llr_fifo`` survived. The reasoning above stands for each survivor, and
none is proved.
