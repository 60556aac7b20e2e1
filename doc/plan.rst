Menkar-TEQ specification
========================

Menkar-TEQ is a two-lane nonlinear turbo equalizer for 16APSK and 32APSK
satellite carriers that pass through a nonlinear transponder. It takes matched
filtered symbols two per cycle, makes a first max-log decision on each, uses
the resulting soft symbols to regenerate the transponder's linear and cubic
distortion, subtracts that estimate from the buffered sample and demaps again.
The result is a stream of 6-bit LLRs, scaled by the block's noise variance, for
the decoder pool.

The macro is hardened as one flat block, ``menkar_teq``, in IHP SG13G2. The
compute clock ``clk`` runs at 160 MHz, the register clock ``reg_clk`` at 40 MHz,
and the two are asynchronous. The chip places four copies in an abutted
east-west row, one per carrier. Ports, registers and the behaviour seen at them
are in :doc:`interface`. This page fixes the function, every word width, the
schedule, the floorplan and the clocking.

The reference model (``model/teq_model.py``) implements this page in integer
arithmetic. Where a sentence here and the model disagree, that is a fault in
one of them, and the testbench compares the RTL with the model word by word.

Data flow
---------

Samples arrive as pairs. Lane 0 takes the earlier symbol of each pair and lane
1 the later one, so the symbol sequence of a carrier is lane 0, lane 1, lane 0,
and so on. Pairs are gathered into blocks of at most 256 pairs, and each block
goes through three steps that are one block period (256 cycles) apart.

.. list-table::
   :header-rows: 1

   * - period
     - block n
   * - n
     - its pairs are written into sample bank n mod 4
   * - n+1
     - pass 1 reads the block back, demaps every symbol, writes soft symbols
       into soft bank n mod 3 and sums the decision errors
   * - n+2
     - pass 2 reads soft symbols and samples, regenerates the distortion,
       subtracts it, demaps again, scales by the block's noise reciprocal and
       writes LLRs into the output FIFO

Throughput is two symbols per cycle, 320 Msymbol/s at 160 MHz. Every unit
takes one pair per cycle and never stalls. The only back-pressure is
``llr_ready``, which the output FIFO absorbs.

Lane count
----------

The core takes the lane count as the parameter ``LANES``, 1 or 2. Every width,
copy count and memory word follows from it, and the per-lane units are one
generate loop over the lanes. ``menkar_teq`` is the core at ``LANES`` = 2, the
product of the four-copy row and the design of record. ``menkar_teq_one_lane``
is a macro of its own for carriers up to 160 Msymbol/s: its top instantiates
the core with ``LANES`` = 1 and adds nothing else. Everything on this page holds
at both sizes, with a pair read as one symbol at one lane, except where this
section says otherwise.

At one lane a symbol arrives per cycle with ``in_valid``, so throughput is one
symbol per cycle (160 Msymbol/s). A block still opens at the first symbol after
the previous block closed and closes 256 cycles later, so it holds at most 256
symbols, one per address. The three-period schedule, the bank rotation, the
latency items and the 512-word LLR FIFO are unchanged, so a symbol's latency
is the same 585 cycles against the 600-cycle bound. The block's symbol count n
is c at one lane and 2c at two lanes, where c is the count of cycles with
``in_valid`` in the block.

The Volterra window of a symbol is the symbol before it and the symbol after it
on the carrier. At two lanes these cross between lanes as Windows and block
edges describes. At one lane both neighbours are in the same lane, the previous
and next addresses of the block, and the block edges are handled exactly as at
two lanes (the last soft symbol of the previous block before the first, the
first soft symbol of the next block after the last when that block opened no
later than c cycles after the close, else zero).

The noise reciprocal is written with n, so it depends only on the block's mean
error per symbol, and a carrier of a given variance gets the same reciprocal and
the same LLR scale at both sizes. For example, a variance of 24,000 per symbol
gives S = 24,000 n and R = 11,184 at either size. The LLRs themselves are equal
word for word only where the blocks hold the same symbols and take the same
edge decisions. On a gapped carrier the block boundaries differ between the
sizes (at one symbol every 7 cycles a one-lane block holds 37 symbols and a
two-lane block 38), and each size is compared with the reference model at its
own size.

.. list-table:: Sizes that follow from ``LANES``
   :header-rows: 1

   * - item
     - ``LANES`` = 2 (``menkar_teq``)
     - ``LANES`` = 1 (``menkar_teq_one_lane``)
   * - ``in_data``
     - 48 bits, lane 0 in [23:0]
     - 24 bits, {Q[11:0], I[11:0]}
   * - ``llr_data``
     - 60 bits, lane 0 in [29:0]
     - 30 bits
   * - sample bank word, macro
     - 48 bits, 256x48
     - 24 bits, 256x32 with [31:24] written as zero
   * - soft bank word, macro
     - 32 bits, 256x32
     - 16 bits, 256x16
   * - LLR bank word, macro
     - 60 bits, 256x64 with [63:60] zero
     - 30 bits, 256x32 with [31:30] zero
   * - per-lane units (pass-1 and pass-2 demapper, soft map, regenerator,
       scaler, the two pipeline clock gates)
     - two sets
     - one set
   * - symbols per cycle
     - 2
     - 1

Unused memory bits are written as zero and never read into logic. The ports
other than ``in_data`` and ``llr_data``, the register map (apart from the lane
count that ``REVISION`` reads), the clocks, resets, modes, the scan ports and
chain count, and the port budgets are the same at both sizes. The chains of
the one-lane macro are shorter, and each macro's chain lengths come from its
own scan stitching.

On a continuous carrier the FIFO drains exactly as fast as words arrive, at
either size, so after a stall of ``llr_ready`` every later word waits longer by
the stall until a gap in ``in_valid`` lets the FIFO empty. The 585-cycle figure
is the latency without back-pressure, and a stall long enough to leave less
than 256 words of room at a pass-2 start drops that block whole, as Output FIFO
describes.

Number formats
--------------

Every value is a two's complement integer. Two operations recur.

* Rounding by s bits shifts right by s and rounds to nearest, with ties away
  from zero. For example 5 rounded by 1 bit is 3, and -5 rounded by 1 bit is -3.
* Saturation to w bits clamps to the range of a signed w-bit word,
  -2^(w-1) to 2^(w-1)-1.

.. list-table:: Word widths
   :header-rows: 1

   * - quantity
     - width
     - notes
   * - sample I, Q
     - 12 bits signed
     - full scale -2048 to 2047
   * - ring radius
     - 11 bits unsigned
     - sample units
   * - folded point coordinate
     - 11 bits unsigned
     - radius times a 12-bit trigonometric constant, rounded by 12
   * - squared distance
     - 25 bits unsigned
     - at most 2 x 4095^2
   * - distance difference (raw LLR)
     - 26 bits signed
     - saturated value 2^25-1
   * - soft symbol I, Q
     - 8 bits signed
     - sample units divided by 16
   * - cube of a soft symbol
     - 12 bits signed
     - (I^2+Q^2) x, rounded by 11 and saturated
   * - Volterra coefficient I, Q
     - 12 bits signed
     - 10 fraction bits
   * - distortion estimate before rounding
     - 27 bits signed
     - sum of six complex products
   * - equalized sample
     - 12 bits signed
     - saturated
   * - decision error sum
     - 35 bits unsigned
     - 512 symbols of 25 bits
   * - noise reciprocal
     - 14 bits unsigned
     - saturated at 16383
   * - output LLR
     - 6 bits signed
     - one fraction bit

Constellations
--------------

The constellations are those of the DVB-S2 standard (ETSI EN 302 307-1,
section 5.4.3 for 16APSK and section 5.4.4 for 32APSK), with ring ratios
programmable as DVB-S2X allows (ETSI EN 302 307-2, section 5.4). 16APSK has an
inner ring of 4 points at 45 + 90k degrees and an outer ring of 12 points at
15 + 30k degrees. 32APSK adds a third ring of 16 points at 22.5k degrees. The
radii are programmed directly in sample units (``RADIUS1`` to ``RADIUS3``), so
the ring ratios and the signal level are both the controller's choice.

Labels are the standard's bit labels, first bit most significant. We give them
by angle, because the demapper finds its candidates by angle.

.. list-table:: 16APSK labels
   :header-rows: 1

   * - ring
     - angle (degrees) and label
   * - inner (4)
     - 45: 12, 135: 14, 225: 15, 315: 13
   * - outer (12)
     - 15: 4, 45: 0, 75: 8, 105: 10, 135: 2, 165: 6, 195: 7, 225: 3, 255: 11,
       285: 9, 315: 1, 345: 5

.. list-table:: 32APSK labels
   :header-rows: 1

   * - ring
     - angle (degrees) and label
   * - inner (4)
     - 45: 17, 135: 21, 225: 23, 315: 19
   * - middle (12)
     - 15: 16, 45: 0, 75: 1, 105: 5, 135: 4, 165: 20, 195: 22, 225: 6,
       255: 7, 285: 3, 315: 2, 345: 18
   * - outer (16)
     - 0: 24, 22.5: 8, 45: 25, 67.5: 9, 90: 13, 112.5: 29, 135: 12,
       157.5: 28, 180: 30, 202.5: 14, 225: 31, 247.5: 15, 270: 11,
       292.5: 27, 315: 10, 337.5: 26

Demapper
--------

The demapper is max-log over the four nearest points by ring and sector. Every
ring is symmetric about both axes and about the 45-degree diagonal, so we fold
the sample into the first octant and work there.

1. Fold. With a = \|I\| and b = \|Q\|, the sample is swapped when b > a, which
   gives u = max(a, b) and v = min(a, b), so 0 <= v <= u.
2. Sectors. The 12-point ring's sector is low when 4096 v < 1098 u (below
   15 degrees), and the 16-point ring's when 4096 v < 1697 u (below 22.5
   degrees). 1098 and 1697 are tan(15) and tan(22.5) in 12 fraction bits.
3. Rings. 16APSK always uses its two rings. 32APSK uses the middle and outer
   rings when u^2 + v^2 >= RADIUS2^2, and the inner and middle rings otherwise.
4. Candidates, in this order, in the folded frame:

   * inner ring: 45 and -45 degrees
   * 12-point ring: -15 and 15 degrees (low sector), or 15 and 45 degrees
   * 16-point ring: 0 and 22.5 degrees (low sector), or 22.5 and 45 degrees

   The inner pair comes first, then the 12-point pair, then the 16-point pair,
   so a 32APSK sample in the upper rings takes the 12-point pair and the
   16-point pair. Coordinates are the radius times cos 45 (2896), cos 15
   (3956), sin 15 (1060), cos 22.5 (3784) or sin 22.5 (1567), rounded by 12.
   They depend only on the set, and the point tables hold them.
5. Distances. d_j = (u - x_j)^2 + (v - y_j)^2, exact. The nearest candidate is
   the one with the smallest distance, the lowest index winning a tie.
6. Labels. Each candidate's angle is unfolded (mirrored about 45 degrees when
   swapped, then about the Q axis when I < 0, then about the I axis when
   Q < 0) and its label read from the tables above.
7. LLRs. For label bit k, L_k = min d over candidates whose bit k is 1, minus
   min d over those whose bit k is 0. When no candidate has a 1 the result is
   +(2^25-1), and when none has a 0 it is -(2^25-1). Positive means the bit is
   more likely 0. 16APSK gives four LLRs and the fifth is 0.

Pass 1 also keeps the nearest point, unfolded to the sample frame, and its
squared distance, the decision error.

Soft mapping
------------

The soft symbol is the nearest point weighted by the reliability of the weakest
bit. With m the smallest \|L_k\| over the label's bits, the weight is
w = min(m >> 10, 255), and each coordinate p becomes the 8-bit soft value
sat8(round12(p w)). A point of radius 1600 with every bit reliable maps to
about 100, and a sample halfway between two points maps to zero.

Noise variance and reciprocal
-----------------------------

Pass 1 sums the decision errors of every lane over the block, giving S for a
block of n symbols (n = 2c for c pairs at two lanes). The variance per complex
symbol is S / n, and LLRs are divided by it. To need only one division per
block we form the reciprocal

R = min(floor(n 2^28 / S), 16383), and R = 16383 when S = 0,

with a sequential divider after pass 1's last error, one quotient bit per
cycle. At two lanes this is min(floor(c 2^29 / S), 16383), the form of
releases 1.0 to 1.2. With T the edge that takes a block's first pair, the
divider takes the error sum of a block of c pairs at edge T+c+284, and when
the divider is free then, the result register loads at edge T+c+299 at the
latest. A saturated R means a variance below about 2^14 in sample units,
which is a cleaner signal than the scaler resolves, and sets a sticky status
bit.

Blocks close by time, so two closes can be as little as one cycle apart: a
full block followed at once by a block of k pairs closes k cycles before it.
A close that comes while the divider is busy waits and is divided as soon as
the divider is free, and the sum, count and parity of that block hold until
pass 1 of the block after it begins. Over three consecutive blocks the closes
are at least 257 cycles apart, so at most one block waits. Such a block holds
at most 15 pairs, and its result register loads by edge T+315 of its own
opening.

Each R goes first to a result register of the block's parity (block number
mod 2) and moves to the scaler's register of that parity at edge T+556, the
edge at which the block's first pair enters the pass-2 demapper. The scaler reads that
register for the block's pairs from T+576 to T+575+c. The next block of the
same parity opens 512 cycles later or more, so its R moves at T+1068 at the
earliest, after the last pair of a full block has been scaled at T+831. Every
word of a block is therefore scaled by the block's own R, whatever the lengths
of its neighbours. For a full block the margin is one cycle, because its
result register loads at edge T+555 at the latest. An assertion in the noise
estimator checks at the edge of each move that no division of that parity is
still running or waiting. Pass 2 selects by parity and never by the coefficient set tag, since
consecutive blocks normally share a set. ``STAT_RECIP`` shows each R as it is
formed.

Regenerator and cancellation
----------------------------

The regenerator estimates the transponder's distortion on each symbol from the
soft symbols of a three-symbol window (previous, centre, next),

e = sum over m of h_m x_m + g_m c_m,

where x_m are soft symbols, c_m = \|x_m\|^2 x_m are their cubes, and h_m and
g_m are the programmed linear and cubic coefficients (m = -1, 0, +1). The cube
is formed once per symbol, as (I^2+Q^2) I and (I^2+Q^2) Q, each rounded by 11
and saturated to 12 bits. Each complex product uses three real
multiplications, (a+jb)(c+jd) = (c(a+b) - b(c+d)) + j(c(a+b) + a(d-c)). The
sum of the six products is exact and is rounded once, by 6 bits, into sample
units, because a soft value is the sample value divided by 16 and coefficients
carry 10 fraction bits. The equalized sample is z = sat12(y - e).

For example h_0 = 1024 (1.0) on a soft symbol of 100 gives 1024 x 100 / 64 =
1600 in sample units, the symbol itself.

Windows and block edges
-----------------------

Because the lanes interleave, lane 0's neighbours are lane 1 of the previous
pair and lane 1 of its own pair, and lane 1's are lane 0 of its own pair and
lane 0 of the next pair. At the block's edges:

* The symbol before the block's first symbol is the last soft symbol of the
  block before, kept in a register that pass 2 loads as it reads each symbol
  (zero after ``rst_n``). This holds after a gap of any length.
* The symbol after the block's last symbol is the first soft symbol of the
  next block when that block opened no later than c cycles after this one
  closed, where c is this block's pair count. Otherwise it is zero. On a
  continuous carrier the gap is 0. On a carrier at one third rate the next
  block opens two cycles after the close, well inside the limit.

The limit follows from the schedule. Pass 1 of block n+1 writes its first soft
symbol 286 cycles after n+1 opens, and pass 2 of block n needs it 544 + c
cycles after n opened, so a gap of up to c cycles leaves two cycles to spare.
Two registers hold these first symbols, selected by block parity, so that block
n+2 cannot overwrite the one that block n still needs.

Output
------

Each output word carries one pair: ``llr_data[29:0]`` for lane 0 and
``llr_data[59:30]`` for lane 1. Within a lane, label bit k is at bits
[6k+5:6k]. The scaled LLR is

sat6(round17(sat14(round10(L)) R)),

which is L / (S / n) with one fraction bit. The six-bit range is -32 to 31.

Schedule
--------

Blocks close by time, not by count. A block opens at the first cycle T with
``in_valid`` high after the previous block closed, and every pair taken in
cycles T to T+255 belongs to it. Its pairs are written to consecutive
addresses from 0. The next block can open at T+256.

.. list-table:: Schedule of block n (cycles after its opening T)
   :header-rows: 1

   * - event
     - cycle
   * - last pair written to its sample bank (pair at T+255)
     - T+259
   * - pass 1 reads pair i
     - T+260+i
   * - pass 1 writes the soft word of pair i
     - T+286+i
   * - pass 2 reads pair i from the soft bank
     - T+544+i
   * - pass 2 reads pair i from the sample bank
     - T+547+i
   * - pass 2 reads the edge symbol after the last pair
     - T+544+c
   * - first pair leaves the scaler
     - T+578
   * - first pair on ``llr_data`` (``llr_ready`` high)
     - T+585

Pass 2 starts 284 cycles after pass 1, which is the soft write latency (26)
plus 258. Its first soft read then comes three cycles after pass 1's last soft
write of a full block, so no soft bank sees a read and a write in one cycle.
Bank use follows. In any cycle one sample bank is written, one is read by
pass 1, one by pass 2 and one is idle, and the soft banks rotate over three for
the same reason. Every SRAM wrapper asserts that its bank never gets two
accesses in one cycle.

Latency
-------

The worst latency is that of the first pair of a block with ``llr_ready`` high.
A later pair enters later and leaves correspondingly later, and a gap in
``in_valid`` only shortens a pair's wait, so the bound holds for any input
pattern without back-pressure.

.. list-table:: First-pair latency
   :header-rows: 1

   * - item
     - cycles
   * - input capture to sample write
     - 4
   * - rest of the block window and the wait for pass 1
     - 256
   * - pass 1 over the block and its soft write latency (255 + 26 + 3 to
       the last write of a full block)
     - 284
   * - pass 2 to the scaler output (capture 3, window 1, cube 2, regenerator
       6, demapper 20, scaler 2)
     - 34
   * - FIFO write, FIFO read, output register
     - 7
   * - total
     - 585
   * - reserve against the 600-cycle bound
     - 15

Coefficient sets
----------------

Two coefficient sets are live at once, in slots 0 and 1. Every pair carries a
one-bit set tag through both passes, and every stage that uses the modulation,
the point table or the coefficients selects by it. A commit from the register
port (:doc:`interface`) copies the shadow registers into the slot that is not
current and makes it current. It takes effect at the first block opening at
which that slot is free, so the opening block is the first to use the new set,
or at once when no block is open and both slots are free. A block that opens in
cycle t keeps its slot busy up to and including cycle t+896. That is longer
than the 834 cycles a full block needs from opening to its last scaled LLR, and
shorter than four block periods, so on a continuous carrier a second commit
made just after a first one waits exactly three block periods.

Each pass has its own point tables for both slots, recomputed within 16 cycles
of a slot being loaded. A slot is used at the earliest 260 cycles after it is
loaded.

Output FIFO
-----------

The two LLR banks (256x64 at two lanes, 256x32 at one) form one FIFO of 512
words, word i in bank i mod 2 at address floor(i/2) mod 256. A word from the
scaler waits in a staging register for the next one, and the two are written
in one cycle, one to each bank and each bank at its own address. A word that
no other follows in the next cycle, such as the last word of a block before a
gap, is written by itself. A read fetches the next word, and the one after it
too, from each bank that no write takes in that cycle and as far as the skid
buffer has room, so a word whose bank is being written waits a cycle. The
fetched words pass the memory and its capture register in three cycles into a
six-word skid buffer and then the port registers.

On a continuous carrier the writes take both banks every other cycle and the
reads take the cycles between, so the banks sustain one word in and one word
out per cycle. Every word stored leaves in consecutive cycles while
``llr_ready`` is high, whatever the stall pattern before and around blocks of
odd word count. Without back-pressure the word of pair i of a block leaves at
T+585+i, so on a continuous carrier every word leaves exactly 585 cycles after
its pair and after a gap in ``in_valid`` a pair waits less.

When pass 2 of a block starts, the block is accepted only if 512 minus the
stored words minus the words that already accepted blocks have still to write
is at least 256. A word counts from its block's acceptance until the read side
fetches it from the banks, so the up to eight fetched words in the memory read,
the skid buffer and the two port registers do not count. The decision is made
at edge T+544, T being the edge that takes the block's first pair, on the count
after edge T+542. A block that is not accepted still runs through pass 2, so the
edge registers stay right, but its words are discarded, the drop count
increments and a sticky error is set. The stream therefore always holds whole
blocks.

Counting the words still in the pass-2 pipeline matters. If only stored words
were counted, a stall of ``llr_ready`` that starts as a pass 2 starts could
accept the next block while 34 words of the current one were still on their
way, and those words would overflow.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - function period
     - shift period
     - domain
   * - ``clk``
     - 6.25 ns
     - 40 ns
     - datapath, memories, FIFO, coefficient sets
   * - ``reg_clk``
     - 25 ns
     - 40 ns
     - register chain, shadow registers

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0 by case analysis, and in ``shift`` both are 1. Each domain
has its own reset, ``rst_n`` and ``reg_rst_n``, asserted asynchronously and
released through a two-flop reset synchronizer that ``test_mode`` bypasses. A
reset of one domain leaves the other running. What each reset does at the
ports is in :doc:`interface`.

Every signal between the domains is a level through a two-flop synchronizer, or
a held bus qualified by one. The held buses are the shadow registers and the
status snapshot. Each is bounded by a 6.25 ns maximum delay, and no crossing is
cut. The held buses, the register side's handshake levels with its
synchronizers of the ``clk`` side's levels, and the ``clk`` side's
acknowledges are cleared only while both resets are low, so a reset of one
domain never withdraws a level that the other side may have seen. The
handshakes count no cycles of the other clock and hold at any ratio of the
two clocks and with ``clk`` stopped.

Scan is full scan with eight chains, chains 0 to 6 in ``clk`` and chain 7 in
``reg_clk``, so no chain mixes clocks. Clock gates are ``sg13g2_slgcp_1`` behind
a wrapper whose test enable is ``scan_en``. Each lane's pass-1 and pass-2
pipelines are gated while their pass is idle. The live coefficient slots, the
shadow registers, the status snapshot and the groups listed under Clock gating
are clocked only in the cycles in which they load.

Clock gating
------------

A flop on the free-running ``clk`` costs about 6.8 uW at 160 MHz whether its
data changes or not, and about 0.7 uW behind a closed clock gate. Register
groups that load in few cycles are therefore clocked through a gate each: the
point tables, which change only after a commit, the registers that load once per
block, the noise divider, and the entries of the FIFO's skid buffer. A gate
costs about as much as one flop on ``clk``, so groups under 8 bits or with an
enable that is high in more than about 60% of the cycles stay on ``clk``.

Each gate's enable is the condition under which its group loaded through a
hold mux before, and that hold mux is gone. Where only part of a group loads
in a cycle, the select stays as a per-register enable behind the gate: the
tables load only the entry of ``product_step`` and ``product_slot``, the
divider's results only the entry of the divider's parity, and the scaler's
reciprocals only the entry of the block that reaches the demapper, so the
other block's reciprocal is never disturbed while its pass 2 reads it. The registers
therefore take the same values cycle by cycle as on ``clk`` with an enable,
and keep their names and resets. The multiplier stage of the point tables is
the one exception, described below. No enable reads a ``reg_clk`` register.
Commits reach the point tables only through the ``clk`` side's apply
(``slot_load``), so ``reg_rst_n`` alone acts on the gated groups exactly as it
did on ``clk``.

.. list-table:: Gated register groups on ``clk``
   :header-rows: 1

   * - unit
     - registers
     - bits
     - enable
     - open
   * - ``teq_points``, each pass
     - ``a45``, ``b_c15``, ``b_s15``, ``b_c45``, ``c_r``, ``c_c22``,
       ``c_s22``, ``c_c45``, ``r2_squared``
     - 220
     - ``product_valid``
     - 7 cycles after each slot load
   * - ``teq_points``, each pass
     - ``busy``, ``slot``, ``step``, ``product_slot``, ``product_step``,
       ``product_high``, ``product_low``, ``square_high``, ``square_cross``,
       ``square_low``
     - 70
     - ``issue``
     - 7 cycles after each slot load
   * - ``teq_noise_est``
     - ``block_count``, ``block_parity``
     - 10
     - ``pair_valid`` and ``pair_first``
     - first pair of a block
   * - ``teq_noise_est``
     - ``dividing``, ``step``, ``parity``, ``divisor``, ``remainder``,
       ``quotient``
     - 88
     - ``start`` or ``dividing``
     - 2 to 16 cycles from the close of a block's error sum, or from the end
       of the division that it waited for
   * - ``teq_noise_est``
     - ``result_q``, ``stat_recip``
     - 42
     - ``finish``
     - last divider step
   * - ``teq_noise_est``
     - ``recip``
     - 28
     - ``apply`` (first pair at the pass-2 demapper)
     - once per block
   * - ``teq_soft_buf``
     - ``next_q``
     - 32
     - ``write_valid`` and ``write_first``
     - first soft write of a block
   * - ``teq_llr_fifo``, one gate per entry
     - ``queue_q``
     - 6 x 60
     - a push into that entry
     - once every six words
   * - ``teq_llr_fifo``
     - ``stage_data_q``
     - 60
     - ``word`` and an empty stage
     - the first word of each pair written
   * - ``teq_llr_fifo``
     - ``accept_q``, ``claim_q``
     - 12
     - ``start_q``
     - one cycle after a pass-2 start
   * - ``teq_llr_fifo``
     - ``drops_q``, ``drop_error_q``
     - 17
     - ``drop_q``
     - dropped block
   * - ``teq_sched``, one gate per parity
     - ``ctx_count_q``, ``ctx_tag_q``, ``ctx_bank_q``, ``ctx_soft_bank_q``
     - 2 x 14
     - ``closing`` with that parity
     - block close
   * - ``teq_sched``, one gate per parity
     - ``ctx_wait_q``
     - 2 x 9
     - ``closing`` with that parity, or that context pending with a nonzero
       wait
     - block close to pass-2 start, 285 cycles
   * - ``teq_sched``
     - ``last_count_q``
     - 9
     - ``closing``
     - block close
   * - ``teq_sched``
     - ``p1_count_q``, ``p1_tag_q``, ``p1_parity_q``, ``p1_bank_q``,
       ``p1_soft_bank_q``
     - 15
     - ``pass1_start_q``
     - pass-1 start
   * - ``teq_sched``
     - ``p2_count_q``, ``p2_tag_q``, ``p2_parity_q``, ``p2_bank_q``,
       ``p2_soft_bank_q``, ``p2_follow_q``
     - 16
     - ``fire`` of either parity
     - pass-2 start
   * - ``teq_sched``
     - ``blocks_q``
     - 16
     - ``opened_q``
     - one cycle after a block opens

That is 26 gates on 1,331 flops. In the workload run, made before release 1.6
added the scaler's reciprocal group (one gate, 28 flops), the other groups took
about 8.5 mW on ``clk``. With their enables' duty in that run the gates should
save about 7.2 mW of it, including the gates' own clock power of about 0.2 mW.
The point tables' share assumes no commit during the run.

The multiplier stage of the point tables had no enable. On ``clk`` it loads in
each cycle, and while the sequencer is idle it loads the products of
slot 0, step 0. Behind its gate it loads only while ``issue`` is high and holds
the last step's products in between. The sequencer's ``busy``, ``slot`` and
``step`` loaded only under ``issue`` before too. The tables take the stage only
under ``product_valid``, which is ``issue`` one cycle later, so the tables and
the outputs are unchanged. The stage's 65 registers in each pass (130 in all)
differ from the ungated design while the sequencer is idle, and are unknown
after ``rst_n`` until the first slot load, which the first commit after
``rst_n`` starts. The side-by-side run of the ungated and gated RTL therefore compares
them only in the cycles in which the tables read them.

Some groups with an enable stay on ``clk``. The output port and skid registers,
the soft window registers, the error sum ``total``, and the scheduler's and
FIFO's pointers and counters load in at least half of the cycles on a
continuous carrier, so a gate would save little there. A gate's enable also has
less time than a flop's data input, because the gate sees the clock earlier.
That rules out the port registers, whose enable comes from ``llr_ready``, and
the FIFO's read pointers, whose enable is the fetch decision at the end of a
long path. The memory request registers and the capture flops keep the clock
they are timed against (see Memories).

All gates take ``scan_en`` as their test enable, like the existing gates, so in
shift they are all open and each flop shifts on each edge. In capture the gates
follow their functional enables, so a gated flop whose enable is 0 holds its
value, as the hold mux made it do before. The gate's latch times ``scan_en``
and the functional enable against the gate's own clock, which is earlier than
its flops' clock, and sign-off times both in each mode and corner.

Each enable has a term from a register with an asynchronous reset that holds
it at 0: ``product_valid`` and the sequencer's ``busy`` and ``pending`` in the
point tables, ``pair_valid``, ``closing``, ``pending`` and ``dividing`` in the
noise estimate, the soft map's, regenerator's and scaler's valids, ``capture_words_q``,
``start_q`` and ``drop_q`` in the FIFO, and ``open_q``, ``ctx_pending_q``,
``pass1_start_q`` and ``opened_q`` in the scheduler. The enables are
therefore 0 while ``rst_n`` or its release is active and in the first cycle
after the release, and no gated group loads before it would on ``clk``. Gated
registers with a reset are cleared through it without a clock, also with
``clk`` stopped, like the live sets. Those without a reset (the skid buffer
entries, the staging word, the divider's operands, the block count and the
multiplier stage) are not read before their first load after a reset, as
before.

The status registers behind gates (``drops_q``, ``drop_error_q``,
``blocks_q``, ``stat_recip``) change only on their enable's event or on
``rst_n``, and no register access clears them. Events of neighbouring blocks
that fall in one cycle open separate gates. Take
a continuous carrier and count the scheduler's cycles from the opening of block
n in cycle t. The block closes in cycle t+255, when the context gates of its
parity and the gate of ``last_count_q`` open. In t+256 pass 1 starts, which
opens the gate of the pass-1 context, and block n+1 opens. The block counter's
gate opens in t+257. The divider's gate opens in the cycle in which the block's
error sum is complete (``closing``), or when a waiting close finds the divider
free, and stays open while ``dividing`` is high, 2 to 16 cycles in all. The
results' gate opens only in the divider's last cycle, and the gate of the
scaler's reciprocals only as a block's first pair enters the pass-2 demapper,
each for the entry of one parity, so pass 2 keeps reading the other one
undisturbed. Gating moves none of these events, so the windows given in Noise
variance and reciprocal hold, also for short blocks.

With ``clk`` stopped no gate passes an edge. When ``clk`` starts again, the
first edge reaches a group only if its enable is high in that cycle, which is
when the group would have loaded on ``clk``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - count
     - macro
     - word
   * - sample
     - 4
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - two 24-bit samples, {Q, I} per lane, lane 0 low
   * - soft symbol
     - 3
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - two 16-bit soft symbols
   * - LLR
     - 2
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one 60-bit pair of LLR groups, 4 bits spare

The memories give read data 5.26 to 5.40 ns after the clock at the slow corner.
With derating and uncertainty that leaves almost nothing of the 6.25 ns period,
so every data output goes straight into a capture flop near its pin, and the
memory clock pins are clocked about 0.5 ns ahead of those flops by their own
branch of the tree. Each branch is tapped from the tree 0.45 ns ahead of the
middle of its own capture flops' clock arrivals, and every capture flop must
end up 0.3 to 0.7 ns behind its memory once routed. Muxing between banks happens in the next stage. The BIST
pins are tied inactive, A_DLY is tied to 1, and the memory enable is held low
in test mode.

Floorplan
---------

The data flows from south to north, and the memory rows follow it. Each memory
has its pins on one long edge, which faces the unit that reads it.

The outline comes from the cell and memory areas. The plan started from
estimates (2.0 mm2 of cells and 0.618 mm2 of memories at 62%, a core of 4.22
mm2, 1,680 x 2,520 um), and was derived again at RTL freeze from the frozen
synthesized netlist.

Starting utilization is the area of the standard cells after the scan swap,
plus the memories, over the core area, at the floorplan. At RTL freeze
(commit 70ab40c) the standard cells take 1.650 mm2 after the scan swap and the
memories 0.618 mm2 (4 x 0.0709, 3 x 0.0495 and 2 x 0.0932 mm2), 2.268 mm2 in
all. At 62% the core needs 3.658 mm2. The core is inset 10.08 um in x and
11.34 um in y for the power grid's rails, so a die of w by 1.5 w holds a core
of (w - 20.16) by (1.5 w - 22.68). Solving for 3.658 mm2 gives w = 1,579 um,
which we round to a die of 1,580 x 2,370 um. Its core of 1,559.84 x 2,347.32
um (3.661 mm2) starts at 61.9%.

At that width the two 256x64 LLR banks (784.48 um each) no longer fit side by
side, so they take two rows, L0 at the west edge and L1 at the east edge above
it. Each bank is a little wider than half the core, so the two rows overlap in
x and form a wall between the pass-2 band and the north band. Only about 110
routing tracks cross it, in the die margins and the 10 um gap between the
rows. The FIFO therefore stays south of the wall, in the free east half of
row A, and the free west half of row B is blocked. That brought the nets across
the wall from 195 to 120 (record ``frozen_outline`` in ``runs/``).

.. list-table:: Bands from south to north
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - south
     - 130
     - input pins and capture flops, clock, reset and scan-in pins, sample
       write pipeline
   * - sample row A
     - 120
     - S0 at the west edge, S1 at the east edge, pins up
   * - sample hub
     - 470
     - write muxes, read capture flops, pass 1 and its point tables, noise
       estimator at the north end
   * - sample row B
     - 120
     - S2 and S3 as row A, pins down
   * - register band
     - 200
     - chain registers and repeaters, shadow registers, live sets, snapshot
   * - soft row
     - 120
     - T0 at the west edge, T1 and T2 at the east edge, pins up, channel just
       west of the centre line
   * - pass-2 band
     - 900
     - window stage, regenerators, second demappers, scalers
   * - LLR row A
     - 125
     - L0 at the west edge, pins down, FIFO logic to the east
   * - LLR row B
     - 125
     - L1 at the east edge at the top of the row, pins down, the west half
       kept empty
   * - north
     - 60
     - output registers and their ``llr_ready`` enables, scan-out pins

Macros keep a 10 um halo. Port registers sit within 50 um of their pins, and
memory capture flops within 100 um of their data pins. So do the registers
that drive the data or address pins of one memory alone, which otherwise
strayed across the LLR rows into the north band.

The soft row's opening between T0 and T1 carries nearly every wire between the
pass-2 band and the south half, so its rows are capped at 30% cell density.
Without the cap the placer filled the opening with logic, and global routing
overflowed there by over 500 tracks (record ``closure`` in ``runs/``).

At release 1.3 both lanes' pass-2 units straddled that opening, and the
two-lane global route ended 2,006 tracks over, most of it there (record
``lane_rebuild`` in ``runs/``). Release 1.4 aimed at release 1.2's 292 tracks
by keeping each lane's pass-2 units on one side of the soft row with placement
regions drawn from the data flow. The router's regions are exclusive, so each
of the three regions tried pushed the band's other logic across the region's
edge and overflowed global routing by 42,000 tracks or more (record
``congestion``). The layout therefore has no unit regions, its global route
ends 2,662 tracks over with a clean detailed route, and the aim stays open.

At ``LANES`` = 2 the placed design holds about 113,700 cells besides the
memories, against the 110,000 first estimated. Every scan flop of the kit has
a reset pin, so each flop without a reset holds its pin with a tie. Ties are
shared by up to eight neighbouring pins within 100 um, the kit's fanout limit,
which takes 1,733 ties for the 12,806 constant pins. The scan enable gets a
balanced tree of 2,003 buffers before repair, and data nets are held to
0.75 ns of slew. The layout of release 1.2 has 83,172 logic gates, 13,307
flops, 1,733 ties, 48 clock gates, 3,421 clock-tree buffers, 10,393 repair
buffers and 1,612 hold buffers, 113,686 in all. Release 1.1's had 126,996, with
a tie for each constant pin and 16,209 repair buffers (record ``recovery`` in
``runs/``).

One-lane floorplan
~~~~~~~~~~~~~~~~~~

``menkar_teq_one_lane`` has an outline and a floorplan of its own, laid out
with the same flow, rules and margins. Its outline was derived like the
two-lane one, from the first synthesis of the one-lane top (commit b116b1a,
record ``one_lane`` in ``runs/``).

The synthesized standard cells take 0.820 mm2, and 0.935 mm2 after the scan
swap of the 7,902 flops (14% more, against 13% at two lanes, where flops are a
smaller share). The memories take 0.381 mm2 (six 256x32 at 416.64 x 118.78 um,
0.0495 mm2 each, and three 256x16 at 236.8 x 118.78 um, 0.0281 mm2 each), so
1.316 mm2 in all. As at two lanes, ties, the scan enable's tree, the clock tree
and repair are not counted into the start. They are what the remaining 38%
of the core is for. At 62% the core needs 2.122 mm2. With the same insets of
10.08 um in x and 11.34 um in y, a die of w by 1.5 w holds that core at
w = 1,207.15 um. We snap the die to the grid that the flow places on, whole
sites of 0.48 um across and whole rows of 3.78 um up, so that the core holds
whole sites and rows. 2,515 sites give w = 1,207.2 um, and 1.5 w = 1,810.8 um
rounds to 479 rows, 1,810.62 um. The core of 1,187.04 x 1,787.94 um (2.122 mm2)
starts at 62.0%, and the die's height is 1.4999 times its width.

The data flows from south to north as at two lanes. The differences follow from
the narrower words. The two 256x32 LLR banks fit side by side in the 1,187 um
core, so there is one LLR row with an opening in the middle, and no wall
between the pass-2 band and the north band. The opening of sample row B and the
soft row's opening are where the wires between the south half and the pass-2
band cross.

.. list-table:: One-lane bands from south to north
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - south
     - 85
     - input pins and capture flops, clock, reset and scan-in pins, sample
       write pipeline
   * - sample row A
     - 120
     - S0 at the west edge, S1 at the east edge, pins up
   * - sample hub
     - 395
     - write muxes, read capture flops, pass 1 and its point tables, noise
       estimator
   * - sample row B
     - 120
     - S2 29.76 um from the west edge, S3 at the east edge, pins down
   * - register band
     - 200
     - chain registers and repeaters, shadow registers, live sets, snapshot
   * - soft row
     - 120
     - T0 at the west edge, T1 and T2 at the east edge, pins up, opening of
       436 um across the centre line capped at 30% cell density
   * - pass-2 band
     - 580
     - window stage, regenerator, second demapper, scaler
   * - LLR row
     - 130
     - L0 at the west edge, L1 at the east edge, pins down, FIFO logic between
       and south of them
   * - north
     - 60.62
     - output registers and their ``llr_ready`` enables, scan-out pins

The register band keeps its two-lane height, because the chain's 46 pin slots
at 4.2 um span 189 um at both sizes and every chain register must find a site
within 50 um of its pin. S2 leaves a channel of 29.76 um (30 um on the site
grid) at the west edge, because wires from the west end of the hub to the
register band otherwise crowded the die margin beside it. The pins are placed as at two lanes, with each data bus
split into its low and high halves on either side of the controls, and ``clk``
at x = 603.84 um, the track next to the centre line. The chain pins lie at
mid-height of the register band, from 725.34 to 914.34 um.

Spare cells and metal-only changes
----------------------------------

Release 1.4 is a base that later releases can change in the metal and via
layers alone, keeping its cells and every layer below Metal1. For that the
base carries a revision field that metal can rewrite, and islands of spare
cells spread over the die. Release 1.5's metal-only change turned
``STAT_ERRORS`` bit 2, which reads 0 at release 1.4, into a high-water flag of
the LLR FIFO. The flag is set in every cycle in which the FIFO has fewer than
256 words free, the room that a pass-2 start needs to accept its block (see
Output FIFO). Each status snapshot copies and clears it, and a set in the
snapshot's own cycle is kept for the next snapshot. Release 1.6 is a new
layout of every layer with the flag in the RTL's own registers. It carries the
same spare islands, spare gates and revision field, and its base fingerprint
is the start of any later metal-only change.

Revision field
~~~~~~~~~~~~~~

``REVISION`` (:doc:`interface`, Register map) holds the metal revision in
[3:0] and the lane count in [5:4]. Each revision bit comes from its own
``teq_metal_bit``, which holds a kit tie-high cell (``sg13g2_tiehi``) and a
tie-low cell (``sg13g2_tielo``) side by side, with the bit's net on one of
them. Synthesis and the flow keep both cells of each bit and never share them
with another constant pin, so a metal-only change can move the net to the other
cell. The four pairs are placed near the register file in the register band.

The value is the parameter ``METAL_REVISION`` of each top module, so the RTL
of each release states its own revision and the equivalence proofs cover it.
Release 1.4 is revision 0, release 1.5 is revision 1, and release 1.6, a new
layout of every layer, is revision 2.

Spare islands
~~~~~~~~~~~~~

The flow places one island of spare cells in every 200 um x 200 um tile of the
die that holds standard-cell rows, with the tiles counted from the die origin,
so every logic cell has an island within about 150 um. An island is placed
after the first global placement and before legalization, and is then fixed.

.. list-table:: Contents of an island
   :header-rows: 1

   * - cell
     - count
     - inputs tied low
   * - scan flop with asynchronous reset (``sg13g2_sdfrbp_1``)
     - 2
     - 2 (data input)
   * - 2-input multiplexer
     - 1
     - 3
   * - NAND2
     - 2
     - 4
   * - NOR2
     - 2
     - 4
   * - AOI21
     - 1
     - 3
   * - OAI21
     - 1
     - 3
   * - XOR2
     - 1
     - 2
   * - inverter
     - 2
     - 2
   * - buffer, drive 4
     - 2
     - 2
   * - delay cell
     - 1
     - 1
   * - spare cells, about 267 um2
     - 15
     - 26
   * - tie-low cells
     - at least 4
     -

At the kit's fanout limit of 8 the 26 tied inputs need at least four tie-low
cells, so an island is 19 instances and about 296 um2. The outputs stay open,
apart from the spare flops' links in the scan chain.

The spare flops take the synchronized reset of their domain and are stitched
into the scan chains by location. The islands of each floorplan band are
clocked through one spare clock gate, an ``sg13g2_slgcp_1`` as in the design's
own clock-gate wrapper, placed in the band's island nearest the middle of its
islands with a tie-high cell (``spare_gate_<band>_high``) beside it for a later
enable. Islands lie in six of the two-lane bands (south, sample hub, register,
pass-2, LLR row A and north) and in eight of the one-lane bands, so there are
six and eight spare gates. Its functional enable is tied low and its test enable
is ``scan_en``, as on the other gates. The spare flops therefore shift with
their chain and hold in capture, and in ``func`` their clock stops at the gate.
Islands in the register band hold ``reg_clk`` flops, on chain 7 behind a
``reg_clk`` gate, and all other islands hold ``clk`` flops.

Every spare instance and net is named ``spare_*``: the island's cells
``spare_<column>_<row>_<cell>``, its tie nets ``spare_<column>_<row>_low<n>``
and each gate's clock net ``spare_gate_<band>_clk``, so scripts and reports
find them by name. The tree builder grows a tree below each spare gate, named after the gate's
net (``clkbuf_*spare_gate_*``). A band's islands span the die's width and
every island is a leaf cluster of its own, so at two lanes these trees take
176 buffers for 192 flops (record ``spares``).

The functional enable of every spare gate is a tie, and the timer passes no
edge through a clock gate whose enable is constant, whatever its test enable.
The constraints of every mode therefore set the spare gates' enables to 1 by
case analysis: the spare flops are timed as if their gate were open, as a
metal-only change that uses them will have them, which adds paths and hides
none.

The spares are physical
cells that the flow adds, not RTL, and serve only metal-only changes. The
floorplan check holds the island count of each macro to the tile rule.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change alters metal and via layers only. Within them it may:

* wire spare cells into the logic, taking their inputs off the tie cells,
* move a revision bit's net to the other tie cell of its pair,
* move a spare flop's reset pin to another reset net of the same domain, with
  recovery and removal timed on that net,
* move a spare gate's functional enable to a tie-high cell.

The reset move is needed where a spare flop joins registers with another
reset. The snapshot registers, for example, clear only while both resets are
low, so a spare flop that joins them must take that held reset.
Moving a gate's enable opens the clock of every spare flop in its band, at
about 6.8 uW each on ``clk`` (see Clock gating), and the change's power run
has to count them.

A metal-only change never adds, removes, moves or resizes a cell, never
touches a filler or the power grid, and leaves the clock tree above each spare
gate as it is. Timing is repaired only with the spare buffers and delay cells
and by rerouting. Antenna violations are repaired only by moving the wire to
other layers, because a diode would be a new cell.

Each base layout is recorded as a fingerprint (at release 1.4, and again at
release 1.6): the name, master, place and orientation of every instance, and
the GDS layers below Metal1. A metal-only change starts from the base rebuilt
from its release's commit and stops unless that database matches the
fingerprint. The rebuild
alone is not enough. After a tool update legalization can place a few cells
one site apart, and a check of the lower layers against such a rebuild would
pass while the new metal no longer fits the released base.

Island count and allowances
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two-lane die of 1,580 x 2,370 um spans 8 tile columns and 12 tile rows,
96 tiles, and each of them holds rows. A memory row with its halos is about
140 um tall, and the 250 um that LLR row A and the blocked half of row B take
at the west edge lie across the tile boundary at y = 2,200 um.

The one-lane die of 1,207.2 x 1,810.62 um spans 7 columns and 10 rows, but the
last column is a sliver 7.2 um wide and the last row one 10.62 um tall. The
count is 54 when neither sliver holds rows and 70 when both do. With the
insets of One-lane floorplan the core ends at x = 1,197.12 um and
y = 1,799.28 um, short of both slivers, so we expect 54. The floorplan check
gives the exact count on the layout.

.. list-table:: Spare cells by the tile rule
   :header-rows: 1

   * - item
     - ``menkar_teq``
     - ``menkar_teq_one_lane``
   * - islands
     - 96 (8 x 12)
     - 54 to 70
   * - spare instances, ties included
     - 1,824
     - 1,026 to 1,330
   * - spare flops
     - 192
     - 108 to 140
   * - spare area
     - about 28,400 um2, 1.6% of the cell area of S10
     - about 16,000 to 20,700 um2, 1.6% to 2.0% of the cell area of S13
   * - starting utilization, function only
     - 62.3% (S10, floorplan check)
     - 62.0% (S13, floorplan check)
   * - starting utilization with spares
     - about 63.1%
     - about 62.8% to 63.0%

The floorplan check takes the starting utilization on the floorplan, before
the islands are placed, so its figure stays that of the function. The figure
with spares adds their area over the core (3.66 mm2 and 2.12 mm2).

Behind a closed gate a flop costs about 0.7 uW, and a gate about as much as a
flop on ``clk``, 6.8 uW (see Clock gating). With six spare gates at two lanes
and eight at one, the spares should take about 0.18 mW at two lanes and 0.13
mW at one lane, before the tree branches that reach the gates. The trees below
the closed gates do not switch in ``func``.

The allowances below are fixed before the first layout of release 1.4 and are
added to each macro's goals. The goals therefore do not follow what the spares
measure, and a wrong island count shows as a missed goal. Above the islands
themselves the allowances leave room for the spare gates and the tree cells
below them.

.. list-table:: Allowances and goals at release 1.4
   :header-rows: 1

   * - item
     - ``menkar_teq``
     - ``menkar_teq_one_lane``
   * - allowance, cell area
     - 30,000 um2
     - 22,000 um2
   * - allowance, placed instances
     - 2,000
     - 1,450
   * - allowance, power
     - 0.25 mW
     - 0.15 mW
   * - goal, cell area
     - at most 1,850,000 um2
     - at most 1,068,000 um2
   * - goal, placed instances
     - at most 116,000
     - at most 64,750
   * - goal, power at the workload
     - at most 173.75 mW
     - none, measured and stated

The spares' own area, instance count and power are measured on the layout, and
the run record gives them. Their power is the difference of two power runs on
one routed database, one with and one without the spare cells and the tree
cells that drive only them.

Clock tree
----------

The ``clk`` pin is in the middle of the south edge. Its trunk runs north
through the channels of the sample rows and the soft row to the centre of the
die, and the tree is balanced from there. The farthest leaves, in the north
corners, are about 3.2 mm of wire from the pin.

.. list-table:: Insertion delay budget at the slow corner
   :header-rows: 1

   * - part
     - ns
   * - trunk and distribution, 3.2 mm at about 0.4 ns/mm
     - 1.3
   * - gate and leaf levels under the fanout limit of 8
     - 0.9
   * - margin
     - 0.5
   * - limit
     - 2.7

The memories hang on their own early branch. The ``reg_clk`` pin is beside
``clk`` and feeds a small tree in the register band.

Port budgets
------------

.. list-table:: Slow corner, ``func``
   :header-rows: 1

   * - path
     - budget
     - available inside the macro
   * - sample input to first flop
     - input delay 4.06 ns
     - 6.25 - 4.06 - 0.19 = 2.0 ns
   * - last flop to LLR output
     - output delay 2.8 ns
     - 6.25 - 2.8 - 0.19 = 3.26 ns
   * - ``llr_ready`` to its flop
     - input delay 2.8 ns
     - 3.26 ns
   * - chain pin to register, register to chain pin
     - 10 ns
     - 25 - 10 - 0.19 = 14.81 ns, kept far lower by registers at the pins

A ready input cannot be registered on its own without breaking the
valid/ready rule, so ``llr_ready`` goes only to the enables of the output
registers and of the one-word skid register beside them, all in the north band.
The FIFO behind them sees a registered copy.

Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF, because the
neighbours abut or sit across a short channel. The chain registers sit within
50 um of their pins, so that in the abutted row the outside of one copy is also
within the budget of the next.

Power
-----

The grid uses Metal1 rails, vertical TopMetal1 straps that are also the supply
pins, and horizontal Metal5 straps over every memory row that connect the
memories' Metal4 pins. TopMetal2 is left to the chip. The static IR drop limit
of 3% per rail is the macro's own share of the chip's budget. Sign-off feeds
the supply at the crossings of the TopMetal1 pins with the chip's TopMetal2
straps, at a 100 um pitch, not along the whole pins.
