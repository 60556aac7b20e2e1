Integration notes
=================

These notes are for the chip team that places four copies of ``menkar_teq`` in
an abutted east-west row. The function and the ports are in :doc:`plan` and
:doc:`interface`. Figures here name the run that measured them.

Views
-----

``make views`` builds the hand-off views from the routed layout into
``build/views``: the abstract LEF, Liberty models at the slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, the
final scan-inserted netlist, parasitics at the three corners, the constraints
of the ``func`` mode, the GDS and the pin order (``doc/pin_order.csv``).
``make check-views`` compares every boundary arc of the three Liberty models
with flat timing of the routed macro and fails beyond 5% (or 5 ps, where
that is larger).

The Liberty models write their clock-to-output arcs without on-chip variation
and their setup and hold arcs with it. The chip's timing should therefore
derate the macro's arcs as cell delays, as it derates its own cells, and add
no derate to its checks.

The delivered constraints take their port budgets from the mean clock arrival
at the port registers through the sign-off command's ``sdc.tcl`` procedures. A
chip flow without those procedures must replace those lines with the budgets in
:doc:`plan`.

Abutment
--------

Each ``cmd_out_*`` pin sits at the same height and on the same layer
(Metal3) as its ``cmd_in_*`` partner, and each ``rsp_out_*`` as its
``rsp_in_*``, so neighbouring copies connect without routing. The west copy's
``cmd_in_*`` and ``rsp_out_*`` go to the chip's controller. The east copy's
``rsp_in_*`` must be tied low, and its ``cmd_out_*`` left open. Copy k of the
row (counting from 0 at the west) is reached with hop count k.

The chain registers sit within 50 um of their pins. In the abutted row the
path from one copy's east register to the next copy's west register is the sum
of the two copies' internal paths, which ``make check-pinmatch`` reports.

Power
-----

The supply pins are the vertical TopMetal1 straps of ``VDD`` and ``VSS``,
4 um wide and 50.4 um apart for each net, 33 of each. The chip's TopMetal2
straps are expected to cross them at a 100 um pitch, and sign-off feeds the
grid at those crossings (``signoff/menkar_teq.power.toml``, written by ``make
power-sources``). TopMetal2 is free over the whole macro. The static IR drop
inside the macro, at the power of the testbench's workload run, is the macro's
own share of the chip's 3% budget, and the chip adds the drop of its own grid.
The README's results table gives the measured drop of the signed-off run.

Resets and test
---------------

Both resets must be asserted together at power-up, and one must not be
released within 1 ns of the other being asserted (see :doc:`interface`).
In test, ``test_mode`` bypasses the reset synchronizers and holds the memories
disabled, and ``scan_en`` opens every clock gate. The eight scan chains run
from ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 6 on ``clk`` and chain 7 on
``reg_clk``.
