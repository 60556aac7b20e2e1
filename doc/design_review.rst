Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below came with a
concrete failing case. The plan was then fixed, and :doc:`plan` is the fixed
version. A second reading of the plan later added cases S1 to S4.

The last column names the test or run that covers the finding. Bench runs are
the ``+test=`` entries of the testbench (``tb/menkar_teq_tb.sv``), listed in
``design.json``. Every run passes on the RTL and on the netlists (sign-off's
``bench`` and ``gatesim``). Make targets are the project's own checks, whose
results are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Pass 2 started early enough to meet the reciprocal read soft words 0 to
       7 of a block while pass 1 still wrote words 248 to 255 of the same
       single-port bank.
     - high
     - Pass 2 starts 284 cycles after pass 1, three cycles after its last soft
       write. The reciprocal is double-buffered.
     - the two-access assertion in ``teq_sram``, live in every run;
       ``FIGURE latency_cycles`` of ``test=workload``
   * - R2
     - A commit changed the coefficients and the point table under the last
       pairs of the previous block, and four blocks could hold distinct sets.
     - high
     - A one-bit set tag on every pair, two live slots, a commit waits for a
       free slot.
     - ``test=commits``, ``test=corners`` (each set loaded while the other
       slot is in flight)
   * - R3
     - Blocks closed by count, so gaps in ``in_valid`` stretched latency past
       600 cycles, a stopped carrier never released its pairs, and a commit
       with the input idle never completed.
     - high
     - Blocks close 256 cycles after their first pair. A commit with nothing
       open or in flight applies at once.
     - ``test=duty``, ``test=commits``
   * - R4
     - With toggle signalling a one-sided reset started a commit that nobody
       made, and could clear a held bus while the other side sampled it.
     - medium
     - Four-phase level handshake whose idle state is both resets' state. The
       held buses clear only under both resets together.
     - ``test=resets``
   * - R5
     - A request in the first cycle after a reset was dropped with no
       response, so the controller waited forever.
     - medium
     - No port accepts during the synchronizer's release. The first accepting
       edge is specified, and a lost request gets no response.
     - ``test=resets``
   * - R6
     - Chain registers mid-width let each copy spend 14.8 ns on each side, 29.6
       ns in an abutted row against a 25 ns period.
     - medium
     - Chain registers within 50 um of the pins.
     - ``make check-pinmatch``: every chain pin pair and the sum of the
       two copies' internal paths at the slow corner
   * - R7
     - A soft bank on the centre line forced the clock trunk to detour, about
       3.0 ns of insertion delay.
     - medium
     - T0 at the west edge, T1 and T2 at the east edge, channel west of the
       centre.
     - ``make check-insertion`` on the routed design at the slow corner
   * - R8
     - The register band was about 94% full before repeaters and trunk
       buffers.
     - high
     - Band 200 um tall, noise estimator moved to the sample hub.
     - ``make check-floorplan``: utilization of the register band
   * - R9
     - The regenerator's budget ignored that the kit has no full-adder cell.
     - medium
     - 16,000 cells a lane, three-multiplication complex products, widths
       fixed before the RTL.
     - cell count per module at the first synthesis
       (``runs/first_synthesis.rst``)
   * - R10
     - Sign-off fed the grid along whole TopMetal1 pins, so IR drop read far
       too low.
     - medium
     - Sources at the crossings with the chip's TopMetal2 straps, 100 um
       pitch.
     - sign-off's ``ir`` check fed at the crossings
       (``signoff/menkar_teq.power.toml``), and ``make check-current``
   * - R11
     - A 20 um halo left no room for 48 capture flops within 20 um of their
       pins.
     - low
     - 10 um halos, capture flops within 100 um of their pins.
     - ``make check-floorplan``: distance from each data pin to its capture
       flop
   * - R12
     - Zero at block edges dropped neighbours that exist.
     - low
     - Previous symbol kept from the last block, next symbol from the next
       block's pass 1.
     - ``test=workload`` (continuous carrier over many block edges)
   * - R13
     - An overflowing FIFO dropped single words and broke block alignment.
     - low
     - Whole-block drop at pass-2 start, counted in the status.
     - ``test=stall``
   * - S1
     - The FIFO space check ignored words still in the pass-2 pipeline, so a
       stall starting as pass 2 starts could accept a block that overflows.
     - high
     - Space is counted as 512 minus stored words minus words that accepted
       blocks have still to write.
     - ``test=stall``
   * - S2
     - A ``reg_rst_n`` pulse while a commit waited on the ``clk`` side let new
       shadow writes corrupt the values it was about to copy.
     - high
     - A ``clk``-side busy level, returned through a synchronizer that resets
       to busy, and shadow writes refused until it falls.
     - ``test=resets``
   * - S3
     - A carrier at one third rate closed each block two cycles before the
       next opened, so the symbol after the last symbol was taken as zero.
     - medium
     - The next block's first symbol is used when it opens within the block's
       pair count after the close, held in two registers by parity.
     - ``test=duty`` (one-third rate section, and next blocks opening exactly
       at and one past the pair count)
   * - S4
     - The noise reciprocal was selected by the set tag, which does not change
       between blocks, so a block could be scaled by its neighbour's
       variance.
     - medium
     - Reciprocal registers selected by block parity.
     - ``test=noise`` (noise level changing between blocks)

Closure changes
---------------

The closure work (record ``closure`` in ``runs/``) kept the plan's memory
arrangement. An arrangement with L0 and L1 stacked at the west edge was judged
at global route and rejected, so no changed memory floorplan needed a review.
Two changes touch the findings above. The soft row's opening between T0 and
T1 has its cell density capped at 30%, which leaves the channel that R7 placed
west of the centre to the wires across it. Each memory's clock branch is now
tapped ahead of its own capture flops rather than of the mean of all
registers, which R11's capture flops depend on. ``make check-floorplan`` and
``make check-insertion`` cover both, and passed on the layout of run S4.

Handshake change for release 1.1
--------------------------------

Release 1.0 trusted one sample of the ``clk`` side's busy level after
``reg_rst_n``. With ``clk`` stopped or slower than ``reg_clk``, a commit or
snapshot request still inside the ``clk`` side's synchronizer could then be
copied after the register side had started to accept shadow writes or status
reads again. The fix keeps the handshake levels through a one-domain reset
(:doc:`interface`, Resets). Its specification was reviewed before any RTL was
written, by a reviewer who had only the requirements and the changed
specification and worked each reset and a stopped ``clk`` through every phase
of both handshakes at two clock ratios. The findings and their fixes follow.
The runs are those of the ECO's testbench patch (``eco/testbench.patch``),
which fail on release 1.0's RTL and pass on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - After ``rst_n`` the ``clk`` side's synchronizers restart from 0. With
       the commit acknowledge kept, that 0 was read as the commit level having
       fallen, the acknowledge dropped, and the still-high level was taken as a
       second commit that copied the shadow bus again while the register side
       accepted writes.
     - high
     - The ``clk`` side ignores its synchronizers of the register-side levels
       for two edges after its reset is released.
     - ``test=reset_after_apply`` (it also fails with that wait removed from
       the patched RTL), ``test=acknowledged_reset``
   * - H2
     - "In progress" ended when the synchronized busy level and acknowledge
       were low, which ``rst_n`` with ``clk`` stopped can give while the
       commit level is still high, so ``COMMIT`` read 1 and a shadow write was
       accepted before the commit was taken again.
     - high
     - In progress is the register side's level or either synchronized level,
       and bit 1 of ``COMMIT`` and ``SNAPSHOT`` is exactly that.
     - ``test=nominal_resets`` and ``test=slow_traffic`` (``rst_n`` during a
       ``clk`` stop with the commit in the crossing)
   * - H3
     - A reset asserted within a setup time of the edge that loads a held
       register (a shadow write's decode, the commit apply, the snapshot
       copy) leaves that register's load undefined.
     - medium
     - No change of logic. The specification states the outcome of each
       case (:doc:`interface`, A reset asserted at a clock edge).
     - none, a metastable load is not simulated
   * - H4
     - A commit accepted while ``clk`` was stopped was said to apply at once
       when ``clk`` ran again, although a block opened less than 896 cycles
       before the stop keeps its set busy.
     - medium
     - The rules count ``clk`` cycles only, and the specification says so.
     - ``test=stopped_snapshot`` (commit accepted while ``clk`` is stopped)
   * - H5
     - The window in which a commit becomes pending was given as 75 ns, which
       holds only at the nominal clocks.
     - medium
     - The window is given in periods of both clocks.
     - ``test=slow_resets``, ``test=slow_traffic`` (``clk`` at 100 ns)
   * - H6
     - Two rows of "Where requests meet" read as if a status read were refused
       during a commit, and "accepted whatever it is" contradicted the
       refusal of unmapped addresses.
     - low
     - Rows split per handshake, and the wording fixed.
     - ``test=nominal_resets`` (access on the first accepting edge)
   * - H7
     - The fault of release 1.0 itself: ``reg_rst_n`` with a commit or
       snapshot in the crossing and ``clk`` stopped or slow.
     - high
     - Levels and synchronizers on the held reset, acknowledges kept through
       ``rst_n`` alone.
     - ``test=stopped_commit``, ``test=stopped_snapshot``,
       ``test=slow_resets``

Clock gating for release 1.2
----------------------------

The clock-gating section of the plan (:doc:`plan`, Clock gating) was given to
a fresh reviewer with the requirements alone, before its RTL was accepted. The
reviewer was asked to break it in scan shift, in each reset alone and the first
cycle after it, at block boundaries and with ``clk`` stopped. Most findings
were gaps in the text rather than in the design. The compare run named below
was a side-by-side simulation of the ungated and the gated RTL on the same
inputs, over all eighteen testbench runs, which compared every output and
every gated register in each cycle (the multiplier stage only where the tables
read it) and found no difference. It was run once on the RTL of this change
and is not kept as a project check.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - finding
     - severity
     - fix
     - test or run
   * - G1
     - One gate loads both reciprocals on ``finish``. With the hold mux gone,
       the other parity's reciprocal would take the new quotient while the
       previous block's pass 2 still reads it.
     - high
     - None in the RTL, which writes only ``recip[parity]`` under the gate,
       so the other entry keeps its enable. The text now says that selects
       within a group stay as per-register enables.
     - ``test=noise`` (a different noise level in each block, compared with
       the model word by word), compare run
   * - G2
     - The nine table registers share one gate, so each would load in all
       seven steps, and the slot in use could be overwritten.
     - high
     - None in the RTL, which loads only the entry of ``product_step`` and
       ``product_slot``. Text as G1.
     - ``test=commits``, ``test=carried``, compare run
   * - G3
     - The sequencer's ``busy``, ``slot`` and ``step`` sit behind ``issue``;
       if the start of a computation were outside ``issue``, the tables would
       never reload.
     - medium
     - None in the RTL: these registers loaded only under ``issue`` before
       too. The text says so.
     - ``test=commits`` (commits from idle and back to back), compare run
   * - G4
     - The multiplier stage differs from the ungated design in 130 flops, not
       65, and stays unknown after ``rst_n`` until the first commit.
     - low
     - Text corrected. The tables read the stage only under
       ``product_valid``.
     - ``make check-reset-x`` (no unknown output after reset, RTL and
       netlist), compare run
   * - G5
     - A status register behind a gate would lose a clear that is not in its
       enable.
     - low
     - None needed: ``drops_q``, ``drop_error_q``, ``blocks_q`` and
       ``stat_recip`` change only on their event or on ``rst_n``. The text
       says so.
     - compare run
   * - G6
     - A late ``scan_en`` at a gate's latch would cost gated flops the first
       shift edge, or let them capture with their enable at 0.
     - medium
     - The latch's setup and hold to the gate's own clock are timed in both
       modes at every corner.
     - sign-off ``slack`` in ``shift`` and ``func``, ``make check-scan``
   * - G7
     - A gate's enable has less time than a flop's data, by the tree below
       the gate, and the gate adds to the insertion delay.
     - medium
     - Enables are registers or a small decode of registers. Timing is
       repaired and judged with the gates in place.
     - sign-off ``slack``, ``make check-insertion``
   * - G8
     - ``reg_rst_n`` alone was not covered by the text.
     - low
     - No enable reads a ``reg_clk`` register, and commits reach the tables
       only through the ``clk`` side's apply. Text added.
     - ``test=resets +domain=reg``, ``test=slow_resets``
   * - G9
     - Every term of each enable must be 0 and known during ``rst_n`` and in
       the first cycle after it.
     - medium
     - Each enable has a term from a register that ``rst_n`` clears, as the
       text lists.
     - ``make check-reset-x``; a four-state run found all 48 gate enable
       pins known at every edge while the resets were held
   * - G10
     - The divider's window against pass 2 was not restated.
     - low
     - Gating moves no event, so the window is that of the plan's noise
       section. Text added.
     - ``test=noise``, ``test=duty``
   * - G11
     - Short blocks and events of neighbouring blocks in one cycle were
       argued only for a continuous carrier.
     - low
     - None in the RTL; the compare run covers the testbench's short and
       gapped blocks.
     - ``test=duty``, ``test=limits``, compare run
   * - G12
     - Figures and rules in the text disagreed (gates kept at about 50%
       duty, the saving, the naming of skid registers).
     - low
     - Figures restated, with the gates' own clock power.
     - none
   * - G13
     - A gate modelled with a nonblocking assignment would make RTL and
       netlist simulation disagree.
     - low
     - None needed: the wrapper instantiates the kit's gate cell, whose model
       is a latch and an AND.
     - sign-off ``gatesim`` (the bench on the final netlist)

Power-up check
--------------

Release 1.2's side-by-side run, with every register started from a random
power-up state, failed ``nominal_resets`` and ``slow_traffic``. The finding
below followed it up (``runs/powerup.rst``). Its fix is in the testbench and
in the text, not in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - finding
     - severity
     - fix
     - test or run
   * - P1
     - The testbench drove its uninitialized resets low at time 0. From a
       random start a reset synchronizer that powered up low gave its reset
       net no falling edge, and a simulation clears an asynchronous reset only
       on the edge, so registers behind clock gates shut during the reset kept
       their power-up state. The status snapshot of ``teq_coef_sets`` did so
       whenever the ``clk`` side's held reset powered up low, and the first
       status read of both runs returned it; with the ``clk`` reset low every
       run failed. In silicon the level clears them.
     - medium
     - None in the RTL. The testbench starts both resets high and lowers them
       together 200 ns after power-up, once each clock has risen twice, and
       judges nothing before. The specification says how a simulation must
       apply the resets (:doc:`interface`, Resets).
     - ``make powerup`` (eighteen runs from random power-up states, two
       seeds, in ``make model`` and CI), which fails with
       ``POWERUP_FAULT=u_coef_sets.snap_blocks_q``

One-lane derivative for release 1.3
-----------------------------------

The plan of the one-lane derivative was reviewed before its RTL was written,
in two readings by reviewers with no part in it. The first had the
requirements, the plan and the derivative's limits, and found D1 to D4. The
second had the requirements and only the new text (:doc:`plan`, Lane count,
with the sections it changes, and :doc:`interface`, One-lane macro), and was
asked to break it at block boundaries, with partial blocks, in each reset
alone, at commits, in a stall, in scan shift and against the latency bound. Its
findings are L1 to L11. Several of them asked for facts that the rest of the
plan already gives, and these rows name the section.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - finding
     - severity
     - fix
     - test or run
   * - D1
     - The two-lane reciprocal, min(floor(c 2^29 / S), 16383) with c pairs,
       fed with a one-lane block's symbol count gave twice the reciprocal. At
       a variance of 24,000 per symbol a block of 256 symbols got 22,369,
       which saturates, against 11,184 at two lanes.
     - high
     - R = min(floor(n 2^28 / S), 16383) with n the block's symbol count at
       both sizes, which at two lanes is the old form. The model takes the
       lane count.
     - the case generator's check that the same variance gives the same R at
       both sizes; ``test=noise`` at each size; ``make equiv-release`` at two
       lanes
   * - D2
     - The requirements hold one design at full size with no reduced
       stand-in, and the two-lane macro was never too large to build.
     - medium
     - None to the derivative. The two-lane macro is the design of record and
       was signed off at full size first. The derivative is the other size
       that the requirements accept, released after it with its own
       sign-off, and stands in for none of its figures.
     - each macro's own whole sign-off run; the README and release notes keep
       the figures of the two macros apart
   * - D3
     - A lane parameter written with generate blocks renames the per-lane
       instances that the sign-off configuration, the checks and the mutant
       script name, so sign-off would fail on names that match nothing
       while equivalence still passes.
     - medium
     - Release 1.2's names are kept where the parameter allows, and every
       name-based reference changes with the RTL. The refactor is accepted on
       a whole two-lane sign-off run and every project check.
     - the two-lane ``make signoff`` with ``--release`` at release 1.3
   * - D4
     - Sign-off allows 1.5 times the planned cells, so the one-lane ceiling of
       120,000 would pass an elaboration that kept both lanes.
     - low
     - None to the limit. Both lanes kept would show in the port widths, the
       memories, the model comparison and the equivalence proof, and the
       first synthesis is compared with the estimate of about 52,000 cells.
     - ``runs/one_lane.rst``, first synthesis against the estimate
   * - L1
     - A block with an odd word count would leave its last word in the FIFO's
       pair staging, waiting for a partner, past the latency bound.
     - high
     - None in the RTL, which already writes a lone even word by itself and
       reads one word when only one is stored. Text added to Output FIFO.
     - ``test=duty`` at each size, whose fourteenth block is a required
       block of one word, compared word by word and timed against the
       bound. The other blocks of the cases hold even word counts, and
       ``test=limits`` holds none of odd count.
   * - L2
     - The text did not say when the previous-symbol edge register loads. Loaded
       at pass 1's soft write, a block's first symbol would get its own
       block's last symbol.
     - medium
     - None in the RTL, where pass 2 loads it with each symbol it reads. Text
       added to Windows and block edges, including that it holds across a gap
       of any length, as the model does.
     - ``test=duty``, ``test=workload`` (gaps between bursts) at each size
   * - L3
     - Equal LLRs at both sizes on the same carrier hold only where the blocks
       hold the same symbols. At one symbol every 7 cycles the first block
       holds 37 symbols at one lane and 38 at two.
     - medium
     - Text narrowed to the reciprocal and the LLR scale. Each size is
       compared with the model at its own size.
     - the model comparison of every bench run at each size
   * - L4
     - The same scan chains cannot hold at both sizes, since the one-lane
       macro has fewer flops.
     - medium
     - Text says the scan ports and chain count are the same and each macro's
       chain lengths come from its own stitching.
     - ``make check-scan`` on each macro's final netlist
   * - L5
     - A second hardened macro departs from "one design", and the text gave no
       footprint or pin order for it.
     - medium
     - As D2. The one-lane outline is derived in Floorplan from its own first
       synthesis, and its pin order is written from its own layout.
     - as D2; ``make check-floorplan`` and ``make check-pinmatch`` on the
       one-lane macro
   * - L6
     - On a continuous carrier the latency after a stall of ``llr_ready``
       stays above 585 cycles until a gap in ``in_valid``, and a long stall
       drops a block.
     - medium
     - None in the RTL. This is the two-lane macro's behaviour too. Text added
       to Lane count: 585 cycles is the figure without back-pressure, and the
       drop rule is that of Output FIFO.
     - ``test=stall`` at each size
   * - L7
     - The extract did not say which boundary a commit takes effect at or how
       many sets are live.
     - medium
     - None. Coefficient sets gives it: a set tag on every symbol, two slots,
       and a commit waits for a free slot at a block opening.
     - ``test=commits``, ``test=corners`` at each size
   * - L8
     - "Two of each" demappers did not follow, since each lane has a pass-1
       and a pass-2 demapper.
     - low
     - The size table now lists the per-lane units as a set.
     - none
   * - L9
     - "Soft units are 1/16 of sample units" reads backwards against the
       example.
     - low
     - Reworded in Regenerator and cancellation.
     - none
   * - L10
     - The extract did not give the LLR field order or the unused field of a
       16APSK word.
     - low
     - None. The interface document gives both (label bit 0 in the low field,
       zero in the fifth field for 16APSK).
     - the model comparison of ``test=corners`` and ``test=workload``
   * - L11
     - The extract did not give the reset values of the status registers.
     - low
     - None. The register map gives them.
     - ``test=resets +domain=clk``, ``test=resets +domain=reg`` at each size

Spare cells and metal-only changes for release 1.4
--------------------------------------------------

These findings were found on the plan for spare cells and the metal-only
change (:doc:`plan`, Spare cells and metal-only changes), and the plan was
fixed. M1 and M3 concern release 1.5's first metal-only change, so their runs
belong to that release.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - Release 1.4 has no snapshot register for ``STAT_ERRORS`` bit 2, so the
       change builds it from a spare ``clk`` flop, whose reset is the
       synchronized ``rst_n``. The snapshot registers clear only while both
       resets are low. After a snapshot that read ``STAT_ERRORS`` = 0x4,
       ``rst_n`` alone cleared the changed bit, where release 1.5's RTL keeps
       it.
     - high
     - A metal-only change may move a spare flop's reset pin to another reset
       net of its domain, here the held reset, with recovery and removal
       timed on that net.
     - ``test=high_water`` on release 1.5's metal-changed netlist (sign-off's
       ``gatesim`` in S22 and S23), the equivalence proof of that netlist
       against release 1.5's RTL (``make equiv``), and recovery and removal
       on the moved reset (``make metal-paths``, ``runs/metal_eco.rst``)
   * - M2
     - Release 1.5 was to be checked against release 1.4's database rebuilt
       from its commit. After a tool update legalization can place a few
       cells one site apart. The check of unchanged lower layers then passes
       against the rebuild while the metal masks no longer fit the released
       base.
     - high
     - At release 1.4 a fingerprint of each macro's base records every
       instance's name, master, place and orientation and the GDS layers
       below Metal1. The metal change stage stops unless the rebuilt database
       matches it.
     - the base compare at the start of release 1.5's metal change stage
       (``make gds``) and on the changed layout (``make fingerprint-check``),
       both 24 of 24 at both sizes in S22 and S23, and its planted fault of one
       moved cell (``tests/checks/test_fingerprint.py``)
   * - M3
     - A first version of the flag was set whenever ``llr_valid`` was high
       and ``llr_ready`` low. A stall of one cycle set it for good, and only
       ``rst_n`` cleared it, which empties the FIFO.
     - medium
     - A high-water flag, set while the LLR FIFO has fewer than 256 words
       free (the room a pass-2 start needs to accept its block). Each status
       snapshot copies and clears it, and a set in the snapshot's cycle is
       kept for the next.
     - ``test=high_water`` at both sizes, which fails on release 1.4's RTL
       and passes on release 1.5's (S22, S23 ``bench``); a set at exactly the
       snapshot's edge, which the chip-level bench cannot place, by the status
       unit's own bench on the RTL (``make flag-edge``, ``runs/metal_eco.rst``)
   * - M4
     - The plan counted 18 cells in an island that lists 15, gave no ties for
       their 26 tied inputs, and took 75 tiles on the two-lane die and 40 on
       the one-lane die. Every 200 um tile holds rows, which gives 96 and 54
       to 70. The spare area was about a quarter low, and so was the rise in
       utilization (62.9% with spares at two lanes, against 63.1%).
     - medium
     - The figures follow the tile rule with at least four tie cells an
       island, and the floorplan check holds the island count to the rule.
     - ``make check-floorplan`` on both macros (island count)
   * - M5
     - The 192 spare flops of the two-lane macro sat on the free-running
       ``clk``. With their branch wires and leaf buffers they added about
       2.9 pF, 0.5 to 0.7 mW at 160 MHz, against 0.6 mW left under the power
       goal. The tree buffers that drive only spares carry no ``spare_`` name,
       and goals raised by what the spares measured could not catch a wrong
       island count.
     - medium
     - Spare flops behind spare clock gates, one for each band, with the
       functional enable tied low and ``scan_en`` on the test enable as on the
       other gates. Allowances fixed before the first layout. The spares'
       power is the difference of two power runs on one routed database.
     - the whole sign-off of both macros at release 1.4 with the goals
       raised by the allowances, and the spares' power difference in
       ``runs/spares.rst``

Noise reciprocal and LLR FIFO for release 1.6
---------------------------------------------

The first three findings were found on release 1.5 at the ports and led to
the repair of the noise estimator and the LLR FIFO. The others were found on
the repaired plan (:doc:`plan`, Noise variance and reciprocal, Output FIFO and
Clock gating), which was then fixed. T is the edge that takes a block's first
pair.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - N1
     - One divider started at each close of a pass-1 error sum. A full block
       followed at once by a block of 1 to 14 pairs closes 1 to 14 cycles
       before it, so the second close restarted the division of the first,
       whose reciprocal was never formed. Every LLR of the full block was
       scaled by the register's old value, 0 after ``rst_n``.
     - high
     - A close during a division waits and is divided next. At most one
       block can wait, and its result loads by T+315.
     - ``test=short_block`` at both sizes, which fails on release 1.5's RTL
       (``make test-repair-cases``)
   * - N2
     - The result loaded the register of the block's parity as the division
       ended. A block of 1 to about 20 pairs two after a full block finished
       its division while the full block's last words were still scaled, and
       they took its reciprocal.
     - high
     - Results wait in a register per parity and move to the scaler's
       register as the block's first pair enters the pass-2 demapper (edge
       T+556), 512 cycles or more after the same parity's previous move.
     - ``test=third_short`` at both sizes, which fails on release 1.5's RTL
   * - N3
     - The FIFO fetched only in cycles without a write, and only whole pairs
       from an even address. On a continuous carrier one stalled cycle left
       the skid buffer one word short at each later fetch, so every stall
       cost two or three cycles, and one stall in 100 over 60 blocks dropped
       a block. A block of odd word count cost a cycle with no stall.
     - high
     - Any word is staged for the next and the two are written at their own
       bank addresses. A fetch takes each bank that no write takes, one or two
       words, from any address.
     - ``test=stall_gapless`` and ``test=sparse_stalls`` at both sizes, whose
       output-rate check fails on release 1.5's RTL
   * - N4
     - The clock gating table still loaded the staging word only for even
       words. After a block of odd word count the next block's first word has
       an odd index, and with that enable the word before it would have been
       written twice.
     - high
     - The table gives the RTL's enable, a word arriving at an empty stage.
     - every case with blocks of odd word count followed by another block
       (``test=third_short``, ``test=stall_gapless``)
   * - N5
     - The gate and flop totals of the clock gating section left out the
       scaler's new reciprocal group.
     - low
     - 26 gates on 1,331 flops. The power figures are marked as measured
       before the group was added.
     - none, a count
   * - N6
     - "Every word leaves exactly 585 cycles after its pair" is false on a
       gapped carrier, where pair i of a block leaves at T+585+i.
     - low
     - The text gives T+585+i and limits the exact 585 cycles to a continuous
       carrier.
     - ``FIGURE latency_cycles 585`` of ``test=workload``, ``test=duty``
   * - N7
     - "The division ends at T+c+299 at the latest" did not hold for a block
       that waited for the divider (T+315 for a one-pair block after a full
       one).
     - low
     - The text gives T+c+299 only when the divider is free at the close.
     - ``test=short_block``
   * - N8
     - The one-cycle margin of a full block depended on which edge loads the
       result. Read with the close one edge later, the move would copy the
       previous reciprocal of the same parity for every full block.
     - medium
     - The text names the edges (sum taken at T+c+284, result at T+555 at the
       latest, move at T+556), and an assertion fails any move while a
       division of that parity runs or waits.
     - the assertion in every bench run on the RTL at both sizes (sign-off's
       ``bench``)
