Metal-only change of release 1.5
================================

Release 1.5 is release 1.4's routed layout of each macro with a change in the
metal and via layers alone (specification, Spare cells and metal-only
changes): ``STAT_ERRORS`` bit 2 becomes the LLR FIFO's high-water flag, built
in spare cells, and ``REVISION`` bit 0 reads its tie-high cell, so that
``REVISION`` reads metal revision 1. This record gives the stage that makes
the change, each changed net and each spare used, the timing of the new paths,
what the fingerprint and sign-off's ``[frozen]`` check compared, and what
failed or was not checked. Figures are from ``make metal`` and ``make
metal-paths`` at eight threads at the release commit, on both macros, and
from the sign-off runs named with them.

The stage
---------

``make metal`` (``metal.mk``) runs three steps.

1. The base: release 1.4's commit (``METAL_BASE_COMMIT``) is copied out of
   the repository with ``git archive`` into ``build/base/src`` (one lane:
   ``build/one_lane/base/src``), and that copy's own ``make gds`` builds its
   layout into ``build/base/flow`` at the same thread count, with none of the
   outer make's settings.
2. The fingerprint: ``checks/fingerprint.py compare`` holds the rebuilt
   ``6_final.def`` and ``6_final.gds`` against release 1.4's committed
   ``views/MACRO/base.fingerprint`` (every instance's name, master, place and
   orientation, and the GDS layers below Metal1). The stage stops unless all
   24 figures match (finding M2).
3. The change, ``flow/metal_eco.tcl`` on the rebuilt ``6_final.odb``: it finds
   the nets that it joins by query, connects spare cells of the islands
   nearest to them, moves the revision bit's load to its tie-high cell,
   destroys the wires of every net whose pins changed, and routes them again
   incrementally (global route between ``-start_incremental`` and
   ``-end_incremental``, then the detailed router and the antenna check). It
   then extracts the layout, times it at both corners, and writes
   ``7_metal.odb``, ``7_metal.def``, ``7_metal.v`` and the corner parasitics;
   ``7_metal.gds`` is merged from the DEF as the base's GDS is.

The script adds, removes, moves and resizes no cell, touches no filler and no
grid shape, and inserts no diode: its only edits are pin connections, two new
nets' names and the wires of the changed nets. It stops with an error where a
net is not where the queries expect it (a gate of another kind ahead of
``drop_q``, a read gate that is not an and-or-invert gate, a revision bit with
more than one load), where a spare is missing, or where any slack of the
design is negative after the change.

What it finds, by query
~~~~~~~~~~~~~~~~~~~~~~~

* the room compare: the gate ahead of ``u_llr_fifo.drop_q`` (through any
  repair buffers) is a ``nor2b`` whose inverted input carries
  ``u_llr_fifo.start_q``; its other input is the FIFO's room signal, high
  while 256 words or more are free;
* the snapshot strobe: the enable of ``u_coef_sets.u_snapshot_gate``, the
  clock gate of the snapshot registers;
* the held reset: the reset net of ``u_coef_sets.snap_errors_q[0]``, which
  clears only while both resets are low;
* the ``STAT_ERRORS`` decode: the other input of the and-or gate where
  ``snap_errors_q[0]`` enters the status read;
* the read of bit 2: the and-or-invert gate where ``snap_recip_q[2]`` enters
  the read of response bit 2;
* the islands: the ``clk`` island nearest to the midpoint of the room compare
  and the snapshot strobe for the flag and its copy, and the island nearest to
  the read gate for the read.

The change
----------

The live flag, set at every ``clk`` edge with no room and cleared by a
snapshot, with a set in the snapshot's cycle kept: ``D = !(room & (!flag |
take))``, one ``o21ai`` on the flop's inverted output. Its copy loads the flag
at each snapshot through a spare mux and clears with the other snapshot
registers: its reset pin moves to the held reset (finding M1). The read ORs
the copy, gated by the ``STAT_ERRORS`` decode, into bit 2's read term with two
NAND gates and an inverter. The band's spare gate opens: its functional enable
moves from a tie-low cell to the tie-high cell placed beside the gate.

Changed connections of ``menkar_teq`` (``build/flow/logs/7_metal.log``); the
flag and copy in island ``spare_5_6`` under ``spare_gate_pass2``, the read in
island ``spare_4_6``::

    spare_5_6_flop0/Q_N: open -> metal_high_water_n
    spare_5_6_oai/A1: spare_5_6_low2 -> metal_high_water_n
    spare_5_6_oai/A2: spare_5_6_low2 -> _000763_           (snapshot strobe)
    spare_5_6_oai/B1: spare_5_6_low2 -> _063779_           (room)
    spare_5_6_oai/Y: open -> metal_high_water_next
    spare_5_6_flop0/D: spare_5_6_low0 -> metal_high_water_next
    spare_5_6_mux/A0: spare_5_6_low0 -> spare_5_6_flop1.Q_scan
    spare_5_6_mux/A1: spare_5_6_low0 -> spare_5_6_flop0.Q_scan
    spare_5_6_mux/S: spare_5_6_low0 -> _000763_
    spare_5_6_mux/X: open -> metal_high_water_snapshot_next
    spare_5_6_flop1/D: spare_5_6_low0 -> metal_high_water_snapshot_next
    spare_5_6_flop1/RESET_B: net151382 -> net147584        (held reset)
    spare_gate_pass2_high/L_HI: open -> spare_gate_pass2_enable
    spare_gate_pass2/GATE: spare_3_8_low3 -> spare_gate_pass2_enable
    spare_4_6_nand0/A: spare_4_6_low0 -> spare_5_6_flop1.Q_scan
    spare_4_6_nand0/B: spare_4_6_low0 -> _001103_          (STAT_ERRORS decode)
    spare_4_6_nand0/Y: open -> metal_status_select_n
    _085793_/A2: _001170_ -> metal_status_term
    spare_4_6_nand1/A: spare_4_6_low0 -> _001170_          (snap_recip_q[2] term)
    spare_4_6_nand1/B: spare_4_6_low1 -> metal_status_select_n
    spare_4_6_nand1/Y: open -> metal_status_term_n
    spare_4_6_inv0/A: spare_4_6_low2 -> metal_status_term_n
    spare_4_6_inv0/Y: open -> metal_status_term
    _085758_/A2: _001123_ -> _038994_                      (REVISION bit 0: tie-low -> tie-high)

Changed connections of ``menkar_teq_one_lane``; the flag and copy in island
``spare_3_6`` under ``spare_gate_pass2``, the read in island ``spare_3_5``::

    spare_3_6_flop0/Q_N: open -> metal_high_water_n
    spare_3_6_oai/A1: spare_3_6_low2 -> metal_high_water_n
    spare_3_6_oai/A2: spare_3_6_low2 -> _000726_           (snapshot strobe)
    spare_3_6_oai/B1: spare_3_6_low2 -> net73210           (room)
    spare_3_6_oai/Y: open -> metal_high_water_next
    spare_3_6_flop0/D: spare_3_6_low0 -> metal_high_water_next
    spare_3_6_mux/A0: spare_3_6_low0 -> spare_3_6_flop1.Q_scan
    spare_3_6_mux/A1: spare_3_6_low0 -> spare_3_6_flop0.Q_scan
    spare_3_6_mux/S: spare_3_6_low0 -> _000726_
    spare_3_6_mux/X: open -> metal_high_water_snapshot_next
    spare_3_6_flop1/D: spare_3_6_low0 -> metal_high_water_snapshot_next
    spare_3_6_flop1/RESET_B: net74110 -> net75452          (held reset)
    spare_gate_pass2_high/L_HI: open -> spare_gate_pass2_enable
    spare_gate_pass2/GATE: spare_3_6_low3 -> spare_gate_pass2_enable
    spare_3_5_nand0/A: spare_3_5_low0 -> spare_3_6_flop1.Q_scan
    spare_3_5_nand0/B: spare_3_5_low0 -> net73207          (STAT_ERRORS decode)
    spare_3_5_nand0/Y: open -> metal_status_select_n
    _073651_/A2: _027942_ -> metal_status_term
    spare_3_5_nand1/A: spare_3_5_low0 -> _027942_          (snap_recip_q[2] term)
    spare_3_5_nand1/B: spare_3_5_low1 -> metal_status_select_n
    spare_3_5_nand1/Y: open -> metal_status_term_n
    spare_3_5_inv0/A: spare_3_5_low2 -> metal_status_term_n
    spare_3_5_inv0/Y: open -> metal_status_term
    _073621_/A2: _020345_ -> _022028_                      (REVISION bit 0: tie-low -> tie-high)

Spares used, each macro: two flops, the ``o21ai`` and the mux of one island,
two NAND gates and the inverter of a second island, one spare gate's tie-high
cell, and the revision bit's tie-high cell. No spare buffer or delay cell was
needed for timing. The old tie-low net of the revision bit keeps its driver and
no load, as the unused tie of each pair did in release 1.4.

Timing of the new paths
-----------------------

``make metal-paths`` times the paths through every pin that the change
connected on ``7_metal.odb``, in each mode with that mode's constraints
(``constraints/func.sdc``, ``constraints/shift.sdc``) and at each corner, one
session for each mode and corner (``flow/metal_paths.tcl``), on the stage's
own extraction (capacitance x1.12 at the slow corner and x0.88 at the fast
one, as the flow's gate reads them). It fails on any negative slack. Worst
slack in ns at the slow, typical and fast corners; max is setup (recovery on
``RESET_B``), min is hold (removal on ``RESET_B``):

``menkar_teq``:

=========================== ================== ================== ===================== ==================
pin                         ``func`` max       ``func`` min       ``shift`` max         ``shift`` min
=========================== ================== ================== ===================== ==================
flag flop ``D``             3.797/4.696/5.215  0.653/0.374/0.222  37.547/38.446/38.965  0.653/0.374/0.222
copy flop ``D``             3.935/4.777/5.255  0.698/0.415/0.252  37.685/38.527/39.005  0.698/0.415/0.252
copy flop ``RESET_B``       3.370/4.450/5.041  2.075/1.212/0.743  5.016/5.473/5.714     not constrained
read select (NAND ``Y``)    4.649/5.305/5.661  1.921/1.130/0.687  4.649/5.305/5.661     1.921/1.130/0.686
read term (inverter ``Y``)  4.465/5.193/5.603  1.592/0.932/0.565  4.465/5.193/5.603     1.592/0.932/0.565
=========================== ================== ================== ===================== ==================

``menkar_teq_one_lane``:

=========================== ================== ================== ===================== ==================
pin                         ``func`` max       ``func`` min       ``shift`` max         ``shift`` min
=========================== ================== ================== ===================== ==================
flag flop ``D``             4.132/4.885/5.314  0.640/0.368/0.219  37.882/38.635/39.064  0.640/0.368/0.219
copy flop ``D``             4.128/4.879/5.307  0.659/0.394/0.240  37.878/38.629/39.057  0.659/0.394/0.240
copy flop ``RESET_B``       3.847/4.726/5.200  1.717/1.009/0.629  5.229/5.599/5.792     not constrained
read select (NAND ``Y``)    4.835/5.405/5.717  1.781/1.037/0.631  4.835/5.405/5.717     1.781/1.037/0.631
read term (inverter ``Y``)  4.781/5.370/5.702  1.566/0.919/0.562  4.781/5.370/5.702     1.566/0.919/0.562
=========================== ================== ================== ===================== ==================

The read paths end at ``u_regfile.response_rdata_q[2]`` on ``reg_clk``; their
max figures are the crossing from ``clk`` under the same 6.25 ns maximum delay
that bounds every other snapshot bit (the constraints' clock-to-clock
``set_max_delay``), so the new bit of the snapshot bus is bounded as the others
are. Recovery and removal at the copy flop's moved reset are timed on the held
reset net in ``func``; in ``shift`` the reset comes from the pins through the
bypass, and removal there has no constrained path, as for every other
register in that mode. The revision bit's new connection starts at a tie cell
and has no timed path. Sign-off's ``slack`` check times the whole layout.

Power
-----

Opening ``spare_gate_pass2`` lets the clock reach every spare flop of its band,
as the specification foresaw (about 6.8 uW a flop). Sign-off's power of the
changed two-lane layout is 172.644 mW (S22) against 171.340 mW of the base
(S18), 1.305 mW more, inside the goal of 173.75 mW. The difference of the two
runs' per-instance power (``power/instances.tsv`` of each run's folder),
summed by kind:

=========================================== ========= ===========
Kind                                        Instances Power (mW)
=========================================== ========= ===========
tree buffers below the opened gate          53        0.791
spare flops behind it (6.9 uW each)         74        0.509
the spare gate                              1         0.005
other cells, the change's logic among them  277       0.001
all                                                   1.305
=========================================== ========= ===========

At one lane the same difference (S23 against S19) is 0.577 mW, from 90.333 to
90.910 mW: 23 tree buffers 0.326 mW, 36 spare flops 0.246 mW (6.8 uW each),
the spare gate 0.005 mW and 263 other cells, the change's logic among them,
0.000 mW. The one-lane macro has no power goal.

Function
--------

The change's netlist is proved equal to release 1.5's RTL at each size by
``make equiv``: the final netlist, with the two spare flops named after the
RTL registers that they hold (``high_water_q`` and ``snap_errors_q[2]`` of
``u_coef_sets``, from the list that the stage writes,
``reports/7_metal_registers.txt``), against the RTL, with ``scan_en`` and
``test_mode`` at 0. The run starts from both resets
(``tools/equiv_reset.yaml``). Without them the checker found no relation
between the registers and ended without an answer: the spare clock gate's
enable latch has no reset and no partner in the RTL, and from a free
power-up state it may hold the gate closed at the first clock edge, where
the RTL's register is clocked. Release 1.4's proofs start from any state.
With an inverted output planted (``EQUIV_FAULT=rsp_out_ack``) the same job
gives NOT-EQUIVALENT, and a register list that names a missing flop stops
the netlist copy.

Sign-off's ``equiv`` (the final netlist against release 1.5's RTL
synthesized again), ``rtl`` and ``gatesim`` (the bench on the final netlist,
the ``high_water`` run among the twelve) passed on both changes in the release
runs S22 and S23 (record ``signoff``), as did the project's ``make equiv`` in
the same invocation.

The base, the fingerprint and ``[frozen]``
------------------------------------------

``checks/fingerprint.py compare`` ran twice for each macro: on the rebuilt base
before the change (the stage's gate), and on the changed layout
(``make fingerprint-check``, which reads ``7_metal.def`` and ``7_metal.gds``
at release 1.5). Both matched all 24 figures of release 1.4's committed
fingerprint at both sizes: the same instances with the same masters, places and
orientations, and the same GDS layers below Metal1, so the change moved no
cell and drew nothing below Metal1.

Sign-off's ``[frozen]`` check compares the changed layout's DEF with the
rebuilt base's ``6_final.def`` and keeps ``base_layers`` (the same cells in the
same places, fill too), ``pins``, ``pin_order``, ``outline`` and ``ports``.
It passed 5 of 5 on both changes in the release runs (S22, S23), with 0
changes in each, 0 cells removed, resized or moved, and 26 and 24 nets
rerouted. Its figure
``cells_added`` reads 1. The instance lists that it dumps from both DEFs are
equal (224,517 instances, the same names, masters, places and orientations);
the one difference found in its netlists is the spare gate's tie-high cell,
``spare_gate_pass2_high``, which the base netlist lists with no connection at
all and the changed one with its new net, so that cell is taken to be the one
counted; sign-off's report does not name it.

What failed, and what went unchecked
------------------------------------

* The first runs of the stage on release 1.4's final bases stopped on their
  own queries: at two lanes the repair had put a buffer between the room
  gate and ``drop_q`` and another on ``start_q``'s net, so the stage now walks
  back through buffers and delay cells on both. Its first equivalence run
  ended without an answer (the free power-up state of the spare gate's latch,
  above) until the proof started from the resets.
* No timing repair was needed: every new path has positive slack in both modes
  at all three corners, so no spare buffer or delay cell was used, and no path
  had to be listed with a base change.
* The antenna check found no violation after the incremental route at either
  size, so no wire changed layer for an antenna.
* The stage times its new paths on its own extraction; sign-off's ``slack``
  on the release runs times the whole layout on sign-off's.
* The high-water flag is set on every continuous carrier, as the
  specification defines it: the FIFO's word total counts the words that a
  pass-2 start reserves, so with traffic at full rate fewer than 256 words are
  free at some point of every block. ``test=high_water`` drives it through a
  set, a clearing snapshot, each reset alone and a read after each, but a set
  at exactly the edge that takes a snapshot cannot be placed from the ports:
  the run holds the FIFO full across a snapshot instead, so a flag that the
  snapshot cleared in spite of a set in that cycle would be set again one edge
  later and is not told apart by the bench. ``make flag-edge`` places that
  case on the status unit (``teq_coef_sets``) alone. It drives the level for
  exactly the cycle that the snapshot's edge samples, and also one edge
  earlier, through that edge and one edge later, and checks each copy and the
  next snapshot's against the specification (9 cases, 136 checks, all
  passed). ``make test-flag-edge`` runs it on a copy in which the snapshot
  always clears the flag and sees 2 checks fail. The unit bench runs on the
  RTL only, so on the changed netlists that case rests on the equivalence
  proof against release 1.5's RTL.
* The stage does not search for a second choice of island: it takes the
  nearest islands by distance, and the sign-off configurations name the
  island of the snapshot copy in their crossing list, so a base in which the
  queries chose another island would fail ``crossings`` until that name is
  changed.
