Gate of the flow for CI
=======================

``make route`` now ends with ``flow/gate.tcl``, which reads the routed
database and fails the build unless every item passes. ``make gds`` needs the
gate's pass as well. The items and what each one runs:

===================== ==================================================================
Item                  Test on the routed database
===================== ==================================================================
constraints           ``check_setup`` for unconstrained endpoints, unclocked registers,
                      loops, generated clocks and outputs without a delay
macros                every memory fixed, inside the core, on the manufacturing grid,
                      unrotated and clear of the others
placement             ``check_placement``
supply pins           every supply pin of every instance on a supply net of its kind
grid VDD, grid VSS    ``check_power_grid``
routing               every signal and clock net with two or more pins has wires
router DRC            the violations in the detailed route's report (the report must be
                      newer than the clock tree stage, and every line must be read)
slack                 worst setup and hold slack at the slow and fast corners, on
                      extracted wires with the capacitance scaled by 1.12 and 0.88
                      as sign-off scales it
===================== ==================================================================

A name in the constraints that matches nothing is caught earlier. The timer
only warns about it and drops the constraint, so every stage that reads the
SDC now stops on that warning.

Missing input delays are not counted. The two resets are bounded by
``set_max_delay`` and ``test_mode`` is static, and ``check_setup`` would
otherwise report all three on every run.

Negative slack passes only when ``signoff/pending`` has a row for it. The gate
names its slack items as sign-off does, for example
``hold/func/fast_1p32V_m40C``, so a row such as ``menkar_teq:slack`` or
``menkar_teq:slack:hold/*`` covers them, and its reason is printed beside the
figure. No such file exists yet, so every negative slack fails. Reports of the
failing paths are written to ``5_gate_setup_CORNER.rpt`` and
``5_gate_hold_CORNER.rpt``.

Seen failing
------------

Each fault was planted in a copy of the routed database of the ``fixed_anchors``
run (kept as the copy that sign-off judged), or in a copy of
``constraints/flow.sdc`` given through ``FLOW_SDC``. Every run below exited
non-zero, and the clean copy passed all 12 items.

=============================================== ==========================================================
Fault                                           Gate's line
=============================================== ==========================================================
sample bank 1 moved onto sample bank 0          ``FAIL macros: ...g_bank[0]... overlaps ...g_bank[1]...``
                                                and ``FAIL placement: DPL-0033``
VDD of one ``sg13g2_nand2_1`` disconnected      ``FAIL supply pins: 1 of 541383 not on a supply net ...``
                                                (``_085049_/VDD``)
wires of one net removed                        ``FAIL routing: 1 nets without wires, _000001_``
one violation written into the DRC report       ``FAIL router DRC: 1 violations``
``set_false_path -to [get_ports no_such_port]`` the stage stops with ``constraints: 1 names match nothing``
                                                and the timer's ``STA-0366`` warning
output delays of ``llr_valid``, ``llr_data``    ``FAIL constraints: ... 61 output ports missing ...``
removed
``clk`` at 5.0 ns                               ``FAIL slack setup/func/slow_1p08V_125C: -0.781 ns``
hold uncertainty 0.30 ns                        ``FAIL slack hold/func/slow_1p08V_125C: -0.206 ns`` and
                                                ``FAIL slack hold/func/fast_1p32V_m40C: -0.227 ns``
the same, with a pending row                    exit 0, both hold items ``PASS ... pending: ...`` with the
``menkar_teq:slack:hold/func/*``                row's reason
=============================================== ==========================================================

The pending row was given through ``SIGNOFF_PENDING``, which points the gate at
another file, so that ``signoff/`` stayed untouched. These fault runs came
before the capacitance scaling of the slack items, so their slack figures are
on the nominal extraction.

The gate also stopped a real run. In ``band_padding`` with three sites of
padding the routed design missed hold::

    FAIL  slack hold/func/slow_1p08V_125C: -0.051 ns, total -0.051 ns, not in signoff/pending
    FAIL  slack hold/func/fast_1p32V_m40C: -0.027 ns, total -0.077 ns, not in signoff/pending

The next run, with a larger hold margin, passed the gate on nominal
extraction (setup +0.075 ns, hold +0.006 ns) but failed sign-off's slack check
(setup -0.128 ns, hold -0.030 ns). With the capacitance scaled as sign-off
scales it, the gate failed that layout as well::

    FAIL  slack setup/func/slow_1p08V_125C: -0.165 ns, total -0.641 ns, capacitance x1.12, not in signoff/pending
    FAIL  slack hold/func/fast_1p32V_m40C: -0.002 ns, total -0.002 ns, capacitance x0.88, not in signoff/pending

On the final layout of `frozen_outline <frozen_outline.rst>`_ the gate read
+0.027 ns setup and +0.026 ns hold, and sign-off +0.085 ns and +0.035 ns, so the
gate is the stricter of the two by a few hundredths of a nanosecond.

What the gate leaves out
------------------------

The routing item finds nets with no wires at all, not a net whose wires leave
a pin unconnected. That is left to the router's own count and to sign-off's
``routing`` check, which traces every wire. A constraint that names real
objects but matches no timing path (an exception between two unrelated
registers, say) is not caught here either, and sign-off's ``exceptions`` check
covers it. The slack items use the flow's SDC, in which ``scan_en`` and
``test_mode`` are free, in place of sign-off's two modes, and the typical
corner is not timed. The gate's worst setup slack also covers recovery and
output paths, so a pending row for ``setup/...`` covers those too, where
sign-off names them apart (``recovery/...``, ``output_setup/...``).
