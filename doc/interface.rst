Menkar-TEQ interface
====================

A copy of ``menkar_teq`` has three functional interfaces. Samples enter on the
south edge and LLRs leave on the north edge, both on the compute clock
``clk``. Configuration and status pass through a register chain that enters on
the west edge and leaves on the east edge on the register clock ``reg_clk``, so
that four abutted copies form one chain driven by the chip's controller from
the west. The two clocks are asynchronous, and each has its own reset.

The function of the datapath and the block schedule are given in the
specification. This page covers what is seen at the ports and registers, in
enough detail to verify it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - south
     - compute clock, 160 MHz
   * - ``reg_clk``
     - in
     -
     - south
     - register clock, 40 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - south
     - reset of the compute domain, active low
   * - ``reg_rst_n``
     - in
     - async
     - south
     - reset of the register domain, active low
   * - ``in_valid``
     - in
     - ``clk``
     - south
     - a sample pair is present on ``in_data``
   * - ``in_data[47:0]``
     - in
     - ``clk``
     - south
     - sample pair, lane 0 in [23:0] and lane 1 in [47:24], each
       {Q[11:0], I[11:0]}
   * - ``llr_valid``
     - out
     - ``clk``
     - north
     - an LLR word is present on ``llr_data``
   * - ``llr_data[59:0]``
     - out
     - ``clk``
     - north
     - LLRs of one pair, lane 0 in [29:0] and lane 1 in [59:30]
   * - ``llr_ready``
     - in
     - ``clk``
     - north
     - the decoder pool takes the word
   * - ``cmd_in_req``
     - in
     - ``reg_clk``
     - west
     - request strobe, one cycle per request
   * - ``cmd_in_write``
     - in
     - ``reg_clk``
     - west
     - 1 for a write, 0 for a read
   * - ``cmd_in_hop[1:0]``
     - in
     - ``reg_clk``
     - west
     - number of copies to pass before the one that serves the request
   * - ``cmd_in_addr[7:0]``
     - in
     - ``reg_clk``
     - west
     - register address
   * - ``cmd_in_wdata[15:0]``
     - in
     - ``reg_clk``
     - west
     - write data
   * - ``cmd_out_req``, ``cmd_out_write``, ``cmd_out_hop[1:0]``,
       ``cmd_out_addr[7:0]``, ``cmd_out_wdata[15:0]``
     - out
     - ``reg_clk``
     - east
     - forwarded request, to the next copy's ``cmd_in_*``
   * - ``rsp_in_ack``, ``rsp_in_error``, ``rsp_in_rdata[15:0]``
     - in
     - ``reg_clk``
     - east
     - response from the next copy's ``rsp_out_*``
   * - ``rsp_out_ack``
     - out
     - ``reg_clk``
     - west
     - response strobe, one cycle per response
   * - ``rsp_out_error``
     - out
     - ``reg_clk``
     - west
     - the request was refused and had no effect
   * - ``rsp_out_rdata[15:0]``
     - out
     - ``reg_clk``
     - west
     - read data
   * - ``scan_en``
     - in
     - static
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - static
     - south
     - test mode, the reset pins act directly on the flops
   * - ``scan_in[7:0]``
     - in
     - see below
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - see below
     - north
     - scan chain outputs

Each ``cmd_out_*`` pin sits at the same offset and on the same layer as its
``cmd_in_*`` pin, and each ``rsp_out_*`` as its ``rsp_in_*``, so abutted copies
connect without routing. The east end of the row ties ``rsp_in_*`` low and
leaves ``cmd_out_*`` open.

In functional use ``scan_en`` and ``test_mode`` are held at 0. Scan is
described at the end of this page.

Register chain
--------------

The controller sends a request as a one-cycle pulse of ``cmd_in_req`` together
with its fields. The copy that receives a request with ``cmd_in_hop`` equal to
0 serves it and does not pass it on. A copy that receives any other hop count
forwards the request on ``cmd_out_*`` with the hop count reduced by one. Every
served request returns exactly one response, a one-cycle pulse of
``rsp_out_ack`` with ``rsp_out_error`` and ``rsp_out_rdata``, which travels
west through the copies between the serving copy and the controller. The
other ``cmd_in_*`` fields are ignored in cycles in which ``cmd_in_req`` is 0.

Every chain input is taken into a register at the pin edge, and every chain
output is driven from a register at its pin edge. The latencies through one
copy are fixed:

.. list-table::
   :header-rows: 1

   * - path
     - reg_clk cycles
   * - ``cmd_in_*`` to ``cmd_out_*`` (forwarded request)
     - 2
   * - ``rsp_in_*`` to ``rsp_out_*`` (forwarded response)
     - 2
   * - ``cmd_in_*`` to ``rsp_out_*`` (request served by this copy)
     - 4

A request driven in cycle 0 with hop count h at the first copy's west pins
therefore gets its response at the same pins in cycle 4 + 4h. In every cycle
in which ``cmd_out_req`` is 0 the other ``cmd_out_*`` fields are 0, and in
every cycle in which ``rsp_out_ack`` is 0 ``rsp_out_error`` and
``rsp_out_rdata`` are 0.

The following example reads ``ID`` from the second copy of the row. Cycle n is
the reg_clk period that starts at rising edge n, and a value shown in cycle n
is taken by the receiving register at edge n+1.

.. list-table:: Read of ID with hop count 1
   :header-rows: 1

   * - cycle
     - copy 0
     - copy 1
   * - 0
     - ``cmd_in_req`` = 1, hop 1, address 0x1F at the west pins
     -
   * - 1
     - request in the west register
     -
   * - 2
     - ``cmd_out_req`` = 1, hop 0, address 0x1F
     - same values at ``cmd_in_*``
   * - 3
     -
     - request in the west register
   * - 4
     -
     - request decoded in the register file
   * - 5
     -
     - response in the register file's output register
   * - 6
     - same values at ``rsp_in_*``
     - ``rsp_out_ack`` = 1, ``rsp_out_rdata`` = 0x4D54
   * - 7
     - response in the east register
     -
   * - 8
     - ``rsp_out_ack`` = 1, ``rsp_out_rdata`` = 0x4D54 at the west pins
     -

A write takes effect at the end of its decode cycle (cycle 2 + 2h in the
example's numbering), so a request decoded one cycle later already sees it.

Responses
~~~~~~~~~

A good write answers with ``rsp_out_error`` = 0 and ``rsp_out_rdata`` = 0. A
good read answers with ``rsp_out_error`` = 0 and the register's value. A
refused request answers with ``rsp_out_error`` = 1 and ``rsp_out_rdata`` = 0
and changes nothing. A request is refused in these cases:

* its address is not in the register map,
* it writes a read-only register,
* it writes a shadow register or ``COMMIT`` while a commit is in progress,
* it writes ``SNAPSHOT`` while a snapshot is in progress,
* it reads a status register while a snapshot is in progress.

Reads of the shadow registers, ``COMMIT``, ``SNAPSHOT``, ``REVISION`` and
``ID`` are never refused. A write with bit 0 clear to ``COMMIT`` or
``SNAPSHOT`` is a good write that starts nothing.

One request at a time
~~~~~~~~~~~~~~~~~~~~~

The controller is expected to wait for each response before it sends the next
request, and to time out when no response comes. When it does not wait, every
request is still served in the order in which it reaches its copy, and each
produces its response. Responses carry no tag, and those of different copies
can return out of order.

Two responses can then meet in one copy's west output register in the same
cycle, one forwarded from the east and one from the copy itself. The forwarded
response passes and the copy's own response is lost, so the controller times
out on that request. The lost request has still taken effect. With the latency
above, a request sent in cycle a with hop count h\ :sub:`a` and one sent in
cycle b with a smaller hop count h\ :sub:`b` meet when
b - a = 4 (h\ :sub:`a` - h\ :sub:`b`).

Register map
------------

Registers are 16 bits wide. Bits not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``CTRL``
     - RW, shadow
     - [0] modulation, 0 for 16APSK (4+12), 1 for 32APSK (4+12+16)
   * - 0x01 to 0x03
     - ``RADIUS1`` to ``RADIUS3``
     - RW, shadow
     - [10:0] ring radius, unsigned, in sample units. ``RADIUS3`` is unused
       for 16APSK.
   * - 0x04 to 0x09
     - ``LIN_M1_I``, ``LIN_M1_Q``, ``LIN_0_I``, ``LIN_0_Q``, ``LIN_P1_I``,
       ``LIN_P1_Q``
     - RW, shadow
     - [11:0] linear Volterra coefficients h(-1), h(0) and h(+1), real and
       imaginary parts, signed with 10 fraction bits. They read back sign
       extended to 16 bits.
   * - 0x0A to 0x0F
     - ``CUB_M1_I``, ``CUB_M1_Q``, ``CUB_0_I``, ``CUB_0_Q``, ``CUB_P1_I``,
       ``CUB_P1_Q``
     - RW, shadow
     - [11:0] cubic coefficients g(-1), g(0) and g(+1), in the same format
   * - 0x10
     - ``COMMIT``
     - RW
     - write: bit 0 = 1 starts a commit. Read: [0] commit request, as
       written since the last ``reg_rst_n``, [1] a commit is in progress in
       the crossing or on the ``clk`` side.
   * - 0x11
     - ``SNAPSHOT``
     - RW
     - write: bit 0 = 1 requests a status snapshot. Read: [0] snapshot
       request, as written since the last ``reg_rst_n``, [1] a snapshot is in
       progress in the crossing or on the ``clk`` side.
   * - 0x18
     - ``STAT_RECIP``
     - RO, snapshot
     - [13:0] noise reciprocal of the last block whose reciprocal has
       been formed, 0 after ``rst_n`` until a block's reciprocal is formed
   * - 0x19
     - ``STAT_BLOCKS``
     - RO, snapshot
     - [15:0] blocks opened since ``rst_n``, wrapping
   * - 0x1A
     - ``STAT_DROPS``
     - RO, snapshot
     - [15:0] blocks dropped by the LLR FIFO since ``rst_n``, wrapping
   * - 0x1B
     - ``STAT_ERRORS``
     - RO, snapshot
     - [0] a block was dropped, [1] a noise reciprocal saturated (the
       quotient was clamped to 16383, or the error sum was 0; an exact
       quotient of 16383 does not count). Both are sticky and cleared by
       ``rst_n``. [2] the LLR FIFO reached its high water since the
       previous snapshot (see High-water flag). At metal revision 0
       (release 1.4) bit 2 reads 0.
   * - 0x1E
     - ``REVISION``
     - RO
     - [3:0] metal revision, [5:4] lane count (2 on ``menkar_teq``, 1 on
       ``menkar_teq_one_lane``). At release 1.6 it reads 0x0022 on
       ``menkar_teq`` and 0x0012 on ``menkar_teq_one_lane``. The metal
       revision reads 0 at release 1.4 and 1 at release 1.5.
   * - 0x1F
     - ``ID``
     - RO
     - 0x4D54

Addresses 0x12 to 0x17, 0x1C, 0x1D and 0x20 to 0xFF are unmapped.

Software reads ``REVISION`` to learn which size of the macro it runs on and
at which revision, since both sizes read the same ``ID``. Release 1.4 is
metal revision 0 and release 1.5, a change in the metal layers alone, is
revision 1. Release 1.6 is a new layout of every layer, with the noise
estimator and the LLR FIFO repaired, and reads revision 2 so that software can
tell it from both. Each later change raises the revision in [3:0] and leaves
the lane count as it is.

Coefficient sets and commit
---------------------------

The shadow registers hold the next coefficient set. They do not act on the
datapath until a commit copies them into one of the two live sets inside the
``clk`` domain. The copy goes into the set that is not in use, and that set
becomes the current one. A commit is a four-phase handshake between the
domains:

1. A good write of 1 to ``COMMIT`` raises the commit level of the register
   side, which crosses to ``clk``, and sets ``COMMIT`` bits 0 and 1.
2. The ``clk`` side sees the level, raises its busy level and holds the commit
   pending.
3. The ``clk`` side applies the commit and raises its acknowledge.
4. The register side sees the acknowledge and drops the commit level and
   ``COMMIT`` bit 0.
5. The ``clk`` side sees the level low and drops both the acknowledge and
   the busy level.

A commit is in progress from the decode of the ``COMMIT`` write for as long as
the register side's commit level is high or its synchronized copy of the busy
level or of the acknowledge is high, and ``COMMIT`` bit 1 is set for exactly
that time. During it every shadow write and
``COMMIT`` write is refused, so the shadow registers hold still while the
``clk`` side may copy them. A read of ``COMMIT`` that returns 0 shows that the
commit has ended, and a shadow write or commit that reaches the copy after that
read is accepted. A request that reaches the copy in the cycle after the
``COMMIT`` write is already refused.

The handshake works by levels and never counts cycles of the other clock, so
it holds for any ratio of the two clock frequencies. Its levels belong to both
domains, and the section on resets gives what each reset does to them.

The ``clk`` side's synchronizers of the two register-side levels restart from 0
with ``rst_n``. For the first two ``clk`` edges after its reset is released the
``clk`` side ignores them, so that a 0 left by the reset is never taken as a
level that has fallen.

When the commit applies
~~~~~~~~~~~~~~~~~~~~~~~

Each block takes the current set when it opens and keeps it through both
passes (the specification gives the schedule). A pending commit applies at the
first block opening at which the set not in use is free, and the opening block
is the first to use the new values. A set is free when no block that uses it
opened in the last 896 ``clk`` cycles, so a block that opens in cycle t keeps
its set busy up to and including cycle t + 896. On a continuous carrier the first commit
after a quiet period therefore applies at the next opening, and a second commit
made just after it waits three block periods.

When no block has opened for 896 ``clk`` cycles and none is open, a pending
commit applies at once, without waiting for an opening, and the next block to
open uses the new values. This is the normal case at bring-up, with the input
idle.

The exact opening at which a commit becomes pending cannot be known to the
cycle, because the request crosses into ``clk`` through a synchronizer. Take
edge W as the reg_clk edge at which the serving copy's west register takes the
``COMMIT`` write, and T\ :sub:`reg` and T\ :sub:`clk` as the two clock periods.
The commit level rises at W + 2 T\ :sub:`reg`, and the commit is pending between
2 and 3 T\ :sub:`clk` after that. A block whose first pair enters at the
``in_valid`` pin at or before W + 2 T\ :sub:`reg` - 6 T\ :sub:`clk` is not
affected by the commit. The commit is pending at every block opening whose first
pair enters at W + 2 T\ :sub:`reg` + 4 T\ :sub:`clk` or later. At the nominal
clocks these are W + 12.5 ns and W + 75 ns. For an opening between the two, a
testbench must accept either block as the first with the new values. These
bounds assume that a block opens fewer than eight ``clk`` cycles after its first
pair is at the pin.

When no block has opened for 896 ``clk`` cycles and the ``clk`` side is out of
reset, ``COMMIT`` reads 0 again for every read decoded 7 T\ :sub:`clk` + 6
T\ :sub:`reg` or more after the serving copy sends the write's response. At the
nominal clocks that is under eight ``reg_clk`` cycles.

A commit that waits for a block opening ends with that opening. Take edge T as
the ``clk`` edge that takes the first pair of the block at whose opening the
commit applies, at the ``in_valid`` pin. The commit applies at edge T + 2
T\ :sub:`clk`, and with the ``clk`` side out of reset ``COMMIT`` reads 0 again
for every read decoded 5 T\ :sub:`clk` + 6 T\ :sub:`reg` or more after edge
T, which is 181.25 ns at the nominal clocks. The acknowledge and the two-flop
synchronizer on each way of the handshake make up the rest.

All live sets are zero after ``rst_n``. The controller must commit after every
``rst_n`` before the LLRs mean anything, and the shadow registers still hold
the last values written, unless ``reg_rst_n`` was asserted at the same time.

Status snapshot
---------------

The status registers (0x18 to 0x1B) show a snapshot of the live status, taken
on request, and not the live values. A good write of 1 to ``SNAPSHOT`` raises
the snapshot level of the register side and sets ``SNAPSHOT`` bits 0 and 1.
The ``clk`` side copies the status into the snapshot registers as soon as it
sees the level and raises its acknowledge. The register side then drops the
level and bit 0, and the ``clk`` side drops the acknowledge.

A snapshot is in progress from the decode of the ``SNAPSHOT`` write for as long
as the register side's snapshot level or its synchronized copy of the
acknowledge is high, and ``SNAPSHOT`` bit 1 is set for exactly that time. During it status reads and ``SNAPSHOT`` writes are refused,
so a status read never sees the snapshot registers change. A read of
``SNAPSHOT`` that returns 0 shows that the snapshot is ready to read. With the
``clk`` side out of reset this holds for every read decoded 6 T\ :sub:`clk` + 6
T\ :sub:`reg` or more after the write's response.

High-water flag
~~~~~~~~~~~~~~~

``STAT_ERRORS`` bit 2 is the high-water flag from metal revision 1 (release
1.5) on. At metal revision 0 (release 1.4) the bit reads 0.

The live flag is set at any ``clk`` edge at which the LLR FIFO has fewer than
256 words free, the condition under which a pass-2 start drops its block.
The count of words is the drop's (:doc:`plan`, Output FIFO). It includes the
words that accepted blocks have still to write, and a word leaves it when the
read side fetches it from the memories, so the up to eight fetched words in
the memory read, the skid buffer and the port registers do not count. A
continuous carrier therefore sets the flag even with ``llr_ready`` always high,
because each block is accepted while the last words of the block before it are
still on their way to the FIFO. A dropped block sets bit 0, and bit 2 as well,
since a block is dropped only under the flag's condition.

Each status snapshot copies the live flag into its snapshot register at the
``clk`` edge that takes the snapshot, and clears the live flag at that edge.
Where the two meet in one cycle:

* A set at the snapshot's own edge is not in the copy, which holds the flag as
  it stood before that edge. The live flag stays set after the edge and is
  reported by the next snapshot.
* A set at an earlier edge is in the copy, and the live flag is clear after
  the snapshot's edge unless the condition holds at that edge too.
* ``STAT_ERRORS`` reads the copy, so bit 2 says whether the FIFO reached the
  level at any edge from the previous snapshot's edge, or from the end of a
  later ``rst_n``, up to the edge before this snapshot's.

``rst_n`` clears the live flag and leaves the copy alone. ``reg_rst_n`` alone
leaves both. The copy clears with the other snapshot registers, only under the
held reset (Resets). A read in the first cycle after ``rst_n`` alone ends
therefore returns the copy of the last snapshot, and so does a read after
``reg_rst_n`` alone ends. After both end together, bit 2 reads 0 until the
first snapshot that finds the flag set.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
reset synchronizer in their own clock. A reset of one domain leaves the other
running. The shadow registers, the snapshot registers, the commit and snapshot
levels of the register side with the synchronizers that bring the ``clk``
side's levels into ``reg_clk``, and the two acknowledges of the ``clk`` side
are cleared only while both ``rst_n`` and ``reg_rst_n`` are low together. We
call this the held reset. A reset of one domain therefore never changes a value
that the other domain may be copying, and never withdraws a handshake level that
the other side may already have seen. At power-up the testbench must assert both
resets together, or these registers start unknown.
Every reset clears its registers on its level, so in silicon a reset that is
low from power-up clears them too. A simulation clears them only on the
reset's falling edge. A simulation that starts the macro from a random state
must therefore start both resets high and lower them together once each clock
has risen twice, as the testbench does. A reset net that is low from the start
leaves the registers whose clock gate is shut during the reset in their
power-up state: the status snapshot, which the status registers then read
before any snapshot, and on the ``clk`` side the live sets, the status
counters and the pass-2 pipeline.
The two pins are combined in one gate ahead of the reset synchronizers of these
registers, so one reset must not be released within 1 ns of the other being
asserted. Such a crossing can pulse the combined reset and leave the held
registers partly cleared.

.. list-table:: What a reset clears
   :header-rows: 1

   * - state
     - ``reg_rst_n`` alone
     - ``rst_n`` alone
     - both together
   * - chain registers and requests in flight through the copy
     - cleared and lost
     - kept
     - cleared and lost
   * - commit and snapshot requests (``COMMIT`` and ``SNAPSHOT`` bit 0)
     - cleared
     - kept
     - cleared
   * - commit and snapshot levels of the register side, and its synchronized
       copies of the ``clk`` side's levels
     - kept
     - kept
     - cleared
   * - busy level and pending commit of the ``clk`` side
     - kept
     - cleared
     - cleared
   * - commit and snapshot acknowledges of the ``clk`` side
     - kept
     - kept
     - cleared
   * - shadow registers
     - kept
     - kept
     - cleared
   * - status snapshot
     - kept
     - kept
     - cleared
   * - noise reciprocals, the live value behind ``STAT_RECIP`` and those of
       the scaler
     - kept
     - cleared to 0
     - cleared to 0
   * - live coefficient sets
     - kept
     - cleared to zero
     - cleared to zero
   * - datapath, status counters, sticky errors and the live high-water flag
     - kept
     - cleared
     - cleared

While ``reg_rst_n`` or its release is active, the copy's chain registers are
held at 0. The copy takes no request, forwards nothing and returns nothing, and
any request or response in flight through it is lost without a response. A
write that the west register has taken but the register file has not yet
decoded is lost too and changes nothing. The controller times out on it. A copy in reset also cuts the chain for the copies
east of it.

While ``rst_n`` or its release is active, ``in_valid`` is ignored and
``llr_valid`` is low. The register port keeps working. Shadow writes, reads and
status reads of the held snapshot are answered as usual, unless a commit or
snapshot is in progress, and a new commit or snapshot waits until the ``clk``
side leaves reset.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Count the rising edges of a port's clock after its reset pin rises, with
edge 1 the first edge that follows the rise by at least a setup time. The
testbench should release a reset away from the clock's rising edge, for
example at the falling edge, so that the count is exact.

.. list-table::
   :header-rows: 1

   * - port
     - reset
     - first edge that takes a transfer
   * - ``cmd_in_*``, ``rsp_in_*``
     - ``reg_rst_n``
     - edge 3 of ``reg_clk``. A request at edge 2 or earlier is lost.
   * - ``in_valid``, ``in_data``
     - ``rst_n``
     - edge 3 of ``clk``. A pair at edge 2 or earlier is ignored.
   * - ``llr_valid``, ``llr_data``
     - ``rst_n``
     - low until the first block leaves

``reg_rst_n`` alone leaves the commit and snapshot levels of the register side
and its synchronized copies of the ``clk`` side's levels as they were, so the
register side knows after the reset exactly what it knew before. With no commit
or snapshot in progress, the request at edge 3 is taken and answered like any
other. With
a commit in progress, in the crossing or on the ``clk`` side, a shadow write or
commit at edge 3 is refused, and so are all later ones until ``COMMIT`` reads 0.
A snapshot in progress refuses status reads and ``SNAPSHOT`` writes in the same
way.

A reset during a commit
~~~~~~~~~~~~~~~~~~~~~~~

A commit pending on the ``clk`` side can wait up to three block periods. A
reset of either domain at any phase of the handshake has a defined outcome.

* ``reg_rst_n`` alone, at any phase. The commit level is kept, so the commit
  always completes, with the shadow values that the controller wrote. Shadow
  writes and commits are refused until it has completed. After the reset
  ``COMMIT`` reads 2 until the busy level and the acknowledge have fallen, and
  then 0. The controller need not commit again.
* ``rst_n`` alone, before the ``clk`` side has applied the commit. The live
  sets are cleared. The commit level is still high when the ``clk`` side leaves
  reset, so the ``clk`` side takes it as a new commit and loads the held shadow
  values as soon as it is pending, because both sets are free after the reset.
* ``rst_n`` alone, after the ``clk`` side has applied the commit (its
  acknowledge is up). The live sets are cleared and the commit is not applied
  again. The acknowledge is kept through the reset, and falls once the ``clk``
  side has seen the commit level low, which the register side drops as usual.
  The controller must commit again to use the set.

``rst_n`` clears the live sets in every case, so the controller commits after
it before the LLRs mean anything.

A snapshot behaves in the same way. After ``reg_rst_n`` alone it always
completes. After ``rst_n`` alone, a snapshot not yet taken is taken once the
``clk`` side leaves reset, from the status as it stands then, and a snapshot
already taken is not taken again.

Both resets together end every handshake. The levels, acknowledges, shadow
registers and snapshot registers are cleared, and ``COMMIT`` and ``SNAPSHOT``
read 0 once the register side's held reset is released.

A stopped clk
~~~~~~~~~~~~~

The chip may stop ``clk`` of a copy whose carrier is idle, for any time, while
``reg_clk`` keeps running and the controller programs the copy for its next
carrier. Nothing on the ``clk`` side moves while its clock is stopped, so the
register port behaves as follows.

* With no commit in progress, shadow writes and reads are answered as usual.
* A ``COMMIT`` write is accepted, and the commit then stays in progress until
  ``clk`` runs again: ``COMMIT`` reads 3, or 2 after a ``reg_rst_n``, and shadow
  writes and commits are refused. Once ``clk`` runs, the commit applies by the
  rules above, which count ``clk`` cycles only. When no block opened in the 896
  ``clk`` cycles before the stop it applies at once, and ``COMMIT`` reads 0
  within the bound given above. When one did, it applies once those cycles have
  run, or at the next opening.
* A ``SNAPSHOT`` write is accepted in the same way, and status reads are refused
  until ``clk`` runs and the snapshot is taken.
* Status reads with no snapshot in progress return the last snapshot.
* ``reg_rst_n`` while ``clk`` is stopped changes none of this, since the levels
  are kept.
* ``rst_n`` asserted while ``clk`` is stopped clears the busy level and the live
  sets at once. The rest of the ``clk`` side's reset, and the handshake, wait for
  ``clk``.

``clk`` may stop and start at any phase of a handshake. A stopped or slow
``clk`` only delays the handshake, and it never lets the register side accept a
shadow write or status read while a copy on the ``clk`` side can still
happen.

A reset asserted at a clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets are asserted asynchronously, and the held registers are not reset by
a reset of one domain, so a reset asserted within a setup time of the edge that
would load a held register leaves that register's load undefined.

* ``reg_rst_n`` asserted in the cycle in which a shadow write is decoded
  leaves that shadow register undefined, and the write gets no response. The
  controller writes it again.
* ``reg_rst_n`` asserted in the cycle in which a ``COMMIT`` or ``SNAPSHOT``
  write is decoded may or may not start the commit or snapshot, and the write
  gets no response. ``COMMIT`` and ``SNAPSHOT`` bit 1 show which, and either
  way the handshake then runs as usual.
* ``rst_n`` asserted at the edge at which the ``clk`` side applies a commit
  leaves the acknowledge either up or not, so either of the two ``rst_n``
  outcomes above can follow. The live sets are cleared in both.
* ``rst_n`` asserted at the edge at which the ``clk`` side takes a snapshot
  leaves the snapshot registers undefined until the next snapshot, because the
  status that they copy is cleared by the same reset. The controller takes a
  new snapshot after ``rst_n``.

A reset asserted at any other time has the outcomes given in the sections
above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - shadow write or ``COMMIT`` write while a commit is in progress
     - refused with an error response, no effect
   * - read of a shadow register while a commit is in progress
     - served, returns the shadow value
   * - commit pending at a block opening, set not in use is free
     - applies in that cycle, and the opening block uses the new set
   * - commit pending at a block opening, set not in use still in flight
     - the block uses the current set, and the commit waits for a later
       opening
   * - commit with the input idle (no opening for 896 ``clk`` cycles)
     - applies at once, and the next block uses the new set
   * - second request before the response, same copy
     - served in order, one response each, in consecutive order
   * - own and forwarded response in one cycle at a west output register
     - the forwarded response passes, the own response is lost, and its
       request has taken effect
   * - unmapped address, read or write
     - refused with an error response
   * - write to a read-only register
     - refused with an error response
   * - status read while a snapshot is in progress
     - refused with an error response
   * - shadow write or ``COMMIT`` write in the first accepting cycle after
       ``reg_rst_n`` alone, commit in progress
     - refused with an error response, as at any other time in the commit
   * - status read or ``SNAPSHOT`` write in the first accepting cycle after
       ``reg_rst_n`` alone, snapshot in progress
     - refused with an error response, as at any other time in the snapshot
   * - shadow write or ``COMMIT`` write while ``clk`` is stopped, commit in
       progress
     - refused with an error response, until ``clk`` runs and the commit ends
   * - ``SNAPSHOT`` write while a snapshot is in progress
     - refused with an error response
   * - request to a copy in reset or in its reset release
     - lost, no response

Sample input and LLR output
---------------------------

The sample port has no back-pressure. A pair is taken in every ``clk`` cycle
in which ``in_valid`` is high, from the port's first accepting edge after
``rst_n`` on. ``in_data[23:0]`` holds the earlier symbol (lane 0) and
``in_data[47:24]`` the later one (lane 1), each as {Q[11:0], I[11:0]}.

Pairs are gathered into blocks that close by time, 256 cycles after their
first pair, as the specification's schedule describes. LLR words leave in the
order in which their pairs arrived, one word per pair, and a block always
leaves whole. With ``llr_ready`` high the first pair of a block is on
``llr_data`` 585 cycles after it was on ``in_data``, and the block's other
words follow in consecutive cycles, so no pair waits longer than 585 cycles.
A pair that arrived after a gap in ``in_valid`` waits less.

Each word carries one pair: ``llr_data[29:0]`` for lane 0 and
``llr_data[59:30]`` for lane 1. Within a lane, label bit k (bit 0 the first
bit of the DVB-S2 label) is at bits [6k+5:6k], as a signed 6-bit value with one
fraction bit, positive when the bit is more likely 0. A 16APSK word has 0 in
its fifth field.

The LLR stream transfers a word in every cycle in which ``llr_valid`` and
``llr_ready`` are both high. Once ``llr_valid`` is high it stays high, and
``llr_data`` holds its value, until the word is taken. While ``llr_ready`` is low, words collect in
a FIFO of 512 words. When a block's second pass starts and the FIFO cannot be
sure of room for 256 more words, counting the words that earlier accepted
blocks have still to write, the whole block is dropped. ``STAT_DROPS`` counts
dropped blocks and ``STAT_ERRORS`` bit 0 records that one was dropped. The
stream after a drop continues with the next whole block.

A block uses the coefficient set that is current when it opens. A commit
therefore changes the output from a block boundary on, never inside a block.

``rst_n`` alone empties the FIFO and loses every block in flight. Words of
those blocks never leave, and the first word after the reset is that of the
first pair taken after it, 585 cycles later with ``llr_ready`` high.

One-lane macro
--------------

``menkar_teq_one_lane`` is the same core at one lane, a macro of its own with
its own cell name. It has every port of ``menkar_teq`` with the same name,
direction, clock, edge and budget, and the same register map, resets, modes
and scan chains. Only the two data ports narrow, and ``REVISION`` reads a lane
count of 1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - description
   * - ``in_valid``
     - in
     - ``clk``
     - south
     - a symbol is present on ``in_data``
   * - ``in_data[23:0]``
     - in
     - ``clk``
     - south
     - one sample, {Q[11:0], I[11:0]}
   * - ``llr_valid``
     - out
     - ``clk``
     - north
     - an LLR word is present on ``llr_data``
   * - ``llr_data[29:0]``
     - out
     - ``clk``
     - north
     - LLRs of one symbol, label bit k at [6k+5:6k]

A symbol is taken in every ``clk`` cycle in which ``in_valid`` is high, and
one LLR word leaves for each symbol, in arrival order. Everything said above of
pairs holds for symbols: blocks close 256 cycles after their first symbol and
hold at most 256 symbols, a block leaves whole, the FIFO holds 512 words, and
with ``llr_ready`` high the first symbol of a block is on ``llr_data`` 585
cycles after it was on ``in_data``. ``STAT_RECIP`` holds the same reciprocal
as the two-lane macro for a carrier of the same variance, because both are
formed from the block's symbol count.

Scan
----

Scan is full scan with eight chains, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``reg_clk``, so no chain mixes clocks. In shift mode ``scan_en`` and
``test_mode`` are both 1 and both clocks run at 25 MHz. ``scan_en`` selects the
scan path of every flop and opens every clock gate. ``test_mode`` bypasses the
reset synchronizers, so that ``rst_n`` and ``reg_rst_n`` act directly on the
flops of their domain and scan controls the resets.
