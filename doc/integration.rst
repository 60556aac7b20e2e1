Integration notes
=================

These notes are for the chip team that places four copies of ``menkar_teq`` in
an abutted east-west row. The function and the ports are in :doc:`plan` and
:doc:`interface`. Figures here name the run that measured them.

Views
-----

``make views`` builds the hand-off views from the routed layout into
``build/views``, and ``make views-commit`` copies the text views and the
manifest into ``views/menkar_teq/``. Sign-off requires the committed text
views to equal a fresh build. The committed views are those of release 1.6,
written from the new layouts of both macros (runs S24 and S25) and committed
in ``22a97bc``. The figures of the views below were measured on those
delivered files (run record *Hand-off views of the final layout*, section
Release 1.6 views). Figures that name an earlier layout or run were measured
there and not again at release 1.6.

================================ ================================================
View                             Contents
================================ ================================================
``menkar_teq.lef``               abstract with outline, pins, supplies and
                                 obstructions
``menkar_teq_CORNER.lib``        timing model at the slow (1.08 V, 125 C),
                                 typical (1.2 V, 25 C) or fast (1.32 V, -40 C)
                                 corner
``menkar_teq_shift_CORNER.lib``  timing model of the ``shift`` mode at that
                                 corner
``menkar_teq_MODE_CORNER.sdc``   constraints of the ``func`` or ``shift`` mode
                                 at that corner
``pin_order.csv``                signal pins by edge, written from the routed DEF
``menkar_teq.v``                 final scan-inserted netlist, without fill cells
``menkar_teq_CORNER.spef``       parasitics at the three corners
``menkar_teq.gds``               merged GDS of the macro
================================ ================================================

The netlist, the SPEF and the GDS stay in ``build/views`` because of their
size, with their SHA-256 sums in ``build/views/manifest.txt``.

The LEF is a ``CLASS BLOCK`` of 1,580 x 2,370 um. Its 225 signal pins lie on
Metal3 and Metal4 with the shapes of the routed DEF, the inputs with
``ANTENNAGATEAREA`` and the outputs with ``ANTENNADIFFAREA``. ``VDD`` and
``VSS`` are the full-height TopMetal1 straps described under Power. The
obstructions cover Metal1 to Metal5 with one rectangle each over the whole
die, and on TopMetal1 exactly the drawn straps, so the 21.2 um gaps between
them stay open. Nothing is drawn or obstructed on TopMetal2. In release 1.0
the Metal1 to Metal5 obstructions followed the routed wires and left gaps in
which a chip router could pass through the macro, where an ECO of the macro
may later route. Release 1.1 closes them, and its LEF is otherwise byte for
byte that of release 1.0. ``make check-abstract-route`` routes four abutted
copies of the committed LEF, every south and north signal pin to the top's
edge and the chain pins pin to pin, with OpenROAD's detailed router. On the
abstract of release 1.6 it routes clean (762 nets, no violation), because
every pin touches the outline and the router reaches it from outside the macro
through the pin's edge, so the obstructions stay whole. A pin moved inside the outline could not be reached, as the
check's planted fault shows, so the obstructions hold only while every pin
touches the outline.

Each Liberty view holds setup and hold arcs of every clocked input, late and
early clock-to-output arcs of every output, the insertion delay of ``clk``
and ``reg_clk``, the pin capacitances and limits, the die area
(3,744,600 um2) and the leakage at its corner (115.2, 25.2 and 56.0 uW at slow,
typical and fast). The resets have setup arcs from their ``set_max_delay``
bound only, and ``scan_en`` and ``test_mode`` have no arcs, because they are
held by case analysis. ``make check-views`` compares every boundary arc with
flat timing of the routed macro and fails beyond 5% (or 5 ps, where that is
larger). On the committed views the largest difference was 2.1% (the early
``cmd_out_hop[1]`` arc at the slow corner, the view 36.9 ps earlier than flat
timing).

The ``shift`` views are written the same way from ``constraints/shift.sdc``
(``scan_en`` and ``test_mode`` at 1, both clocks at 40 ns), for the chip's
scan timing. They have the same ports and arcs as the functional views, and
their library names carry the mode (``menkar_teq_shift_slow`` and so on), so
that a top-level run may load both modes. ``make check-views`` compares them
with flat timing in the ``shift`` mode against the same limit. On the
committed views the largest difference was again 2.1% (the early
``cmd_out_hop[1]`` arc at the slow corner, 37.0 ps). The shift views differ
from the functional ones in the resets' setup arcs, which are 0.6 to 4.7 ns
larger because in ``shift`` the resets reach the registers through the
synchronizers' bypass. Every other arc agreed with the functional view within
0.3 ps at the check's table point (run record *Hand-off views of the final
layout*, section Release 1.6 views).

The models write their clock-to-output arcs without on-chip variation and
their setup and hold arcs with the 5% early and late derates of the
constraints. The chip's timing should therefore derate the macro's
clock-to-output arcs as cell delays, as it derates its own cells, and add no
derate to the macro's checks.

The delivered SDCs stand alone. They need none of sign-off's procedures and
source no other file, so any SDC reader takes them as they are. The mode
constraints in ``constraints/`` count each port budget from the mean clock
arrival at the registers. The delivered files carry that arrival as numbers,
the mean late arrival for ``-max`` and the mean early one for ``-min``,
measured on the routed layout at each corner, and propagate the clocks.
Because the arrival of ``clk`` moves by 0.7 to 0.8 ns between slow and
typical, each file must be read with the Liberty view and SPEF of its own
corner. Port slack under each delivered file agreed with the mode constraints
to within 0.8 ps at every port, mode and corner.

======= ========= ============= ============= =============
Clock   Registers Slow (ns)     Typical (ns)  Fast (ns)
======= ========= ============= ============= =============
clk     13,181    1.911 / 2.113 1.219 / 1.347 0.819 / 0.906
reg_clk 354       1.220 / 1.349 0.766 / 0.846 0.505 / 0.558
======= ========= ============= ============= =============

The table gives the mean early and late clock arrival in both modes, as the
headers of the delivered SDCs state it. The figures of this section are those
of the views committed in ``22a97bc``, from the run record *Hand-off views of
the final layout*, section Release 1.6 views.

A timer that reads the delivered files warns that the case value 1 on each
spare clock gate's ``GATE`` pin differs from the gate's tied-low enable
(OpenSTA's Warning 1521). The value is set on purpose, so that the spare flops
are timed as if their gate were open. ``make test-sdc`` counts the warning as
a problem, so it fails on every delivered file of release 1.6 at both sizes,
and ``make test-views`` stops at its SDC faults (run record *Hand-off views of
the final layout*, section Release 1.6 views).

Abutment
--------

Each ``cmd_out_*`` pin sits at the same height and on the same layer
(Metal3) as its ``cmd_in_*`` partner, and each ``rsp_out_*`` as its
``rsp_in_*``, so neighbouring copies connect without routing. The west copy's
``cmd_in_*`` and ``rsp_out_*`` go to the chip's controller. The east copy's
``rsp_in_*`` must be tied low, and its ``cmd_out_*`` left open. Copy k of the
row (counting from 0 at the west) is reached with hop count k.

From release 1.1 the chip may stop ``clk`` of a copy whose carrier is idle
and program that copy through the chain while it is stopped. Shadow writes
are accepted, a ``COMMIT`` or ``SNAPSHOT`` write then stays in progress until
``clk`` runs, and ``reg_rst_n`` may pulse at any time without breaking a
handshake (:doc:`interface`, A stopped clk). A controller written for release
1.0 works unchanged, except that ``COMMIT`` and ``SNAPSHOT`` bit 1 now covers
the whole handshake, so a poll for 0 waits the same time.

The chain registers sit within 50 um of their pins. In the abutted row the
path from one copy's east register to the next copy's west register is the sum
of the two copies' internal paths, which ``make check-pinmatch`` reports.

Power
-----

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``,
4 um wide and 50.4 um apart for each net, 31 of each (run record *Hand-off
views of the final layout*, section Release 1.6 views).
The chip's TopMetal2 straps are expected to cross them at a 100 um pitch, and
sign-off feeds the grid at those crossings (``signoff/menkar_teq.power.toml``,
written by ``make power-sources``). TopMetal2 is free over the whole macro. The
static IR drop inside the macro, at the power of the testbench's workload run,
is the macro's own share of the chip's 3% budget, and the chip adds the drop of
its own grid. The README's results table gives the measured drop of the
signed-off run.

Resets and test
---------------

Both resets must be asserted together at power-up, and one must not be
released within 1 ns of the other being asserted (see :doc:`interface`).
A chip simulation that starts the macro's RTL from a random state must give
both resets a falling edge after each clock has risen twice, or registers
behind shut clock gates keep their power-up state (:doc:`interface`, Resets).
In test, ``test_mode`` bypasses the reset synchronizers and holds the memories
disabled, and ``scan_en`` opens every clock gate. The eight scan chains run
from ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 6 on ``clk`` and chain 7 on
``reg_clk``.

One-lane macro
--------------

``menkar_teq_one_lane`` is integrated as the two-lane macro is, with its own
views in ``views/menkar_teq_one_lane/`` (the same kinds of file, named after
the macro) and its big views in ``build/one_lane/views``, made by ``make
TOP=menkar_teq_one_lane views`` and ``views-commit``. Its LEF is a ``CLASS
BLOCK`` of 1,207.2 x 1,810.62 um with 171 signal pins on the same edges and
layers as the two-lane macro's: samples and clocks south, LLRs and scan outputs
north, the register chain west and east at identical offsets, so that copies
abut in a row. ``make TOP=menkar_teq_one_lane check-pinmatch`` shows this on
release 1.6's layout (94 of 94 in the project checks of run S27, worst chain
pair ``rsp_out_rdata[6]`` 1.221 ns of 24.81 ns), and ``make
TOP=menkar_teq_one_lane check-abstract-route`` routes four abutted copies of
release 1.6's abstract clean (546 nets, no violation). Samples are 24 bits and LLR words 30 bits
(:doc:`interface`, One-lane macro). Its supply feed points are in
``signoff/menkar_teq_one_lane.power.toml``. No figure of the two-lane macro
stands for it; the README's one-lane table gives its own.

The supply pins are 23 ``VDD`` and 24 ``VSS`` straps on TopMetal1, of the
same width and pitch as the two-lane macro's. The Liberty views give a die
area of 2,185,780 um2 and leakage of 65.4, 14.3 and 31.6 uW at slow, typical
and fast. ``make check-views`` found the largest arc difference at 1.7% in
both modes (the early ``rsp_out_rdata[2]`` arc at the slow corner, the view
29.1 ps earlier than flat timing). The reset setup arcs of the shift views are
0.7 to 3.4 ns larger than the functional ones, and every other arc agreed
within 0.3 ps. Port slack under each delivered SDC agreed with the mode
constraints to within 1.0 ps. The mean early and late clock arrivals are:

======= ========= ============= ============= =============
Clock   Registers Slow (ns)     Typical (ns)  Fast (ns)
======= ========= ============= ============= =============
clk     7,710     1.511 / 1.670 0.957 / 1.058 0.643 / 0.711
reg_clk 344       1.060 / 1.172 0.676 / 0.747 0.457 / 0.505
======= ========= ============= ============= =============

These figures are from the run record *Hand-off views of the final layout*,
section Release 1.6 views.
