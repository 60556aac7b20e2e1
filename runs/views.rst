Hand-off views and the check of their boundary arcs
===================================================

The chip takes the macro as an abstract, three Liberty views, a netlist, SPEF,
constraints, the GDS and the pin order. ``make views`` writes them into
``build/views`` from whatever routed layout ``FLOW_OUT`` holds, and ``make
check-views`` compares every boundary arc of the three Liberty views with flat
timing of that layout. A final database older than an earlier stage of the
flow is refused, because the flow is then being rerun. This record is of the
first run, on the routed database kept in ``build/snap1``. That layout is on
the 1,680 x 2,520 um outline, from before the outline was derived again at RTL
freeze, and its ``6_final.odb`` has the MD5 sum ``7d179af86112...``::

    make views check-views FLOW_OUT=build/snap1 VIEWS_OUT=build/views

The views took a little over a minute, and the check about four minutes with
the three corners side by side.

Views
-----

========================== ===============================================================
File                       Source
========================== ===============================================================
``menkar_teq.lef``         abstract of the final database, with the pins' antenna figures
``menkar_teq_typ.spef``    extraction of the final database with the flow's rules
``menkar_teq_slow.spef``   the typical file with every capacitance 12% higher
``menkar_teq_fast.spef``   the typical file with every capacitance 12% lower
``menkar_teq_CORNER.lib``  timing model of the final database with that corner's SPEF,
                           the kit's cell and memory Liberty at that corner only, and
                           ``constraints/func_views.sdc``, one session for each corner
``menkar_teq.v``           netlist of the final database, scan chains included, without
                           the fill cells
``menkar_teq.sdc``         ``constraints/func.sdc`` as it stands
``menkar_teq.gds``         the flow's merged GDS, cells and memories included
``pin_order.csv``          ``doc/pin_order.csv``, which ``checks/pinmatch.py`` writes
========================== ===============================================================

We extract the parasitics ourselves rather than take sign-off's files, so that
the views need nothing but the layout. The flow's extraction rules hold one
nominal model, and sign-off forms its slow and fast RC corners by scaling every
capacitance by 1.12 and 0.88, so the views do the same through the SPEF's
capacitance unit. Resistance is the same at every corner.

The timing models are written from the functional constraints without the
outside drivers, because the model would count the clock pin's driver into
every arc. Each corner gets a session of its own, because with several corners
loaded the fast view takes the slow corner's clock-to-output. The views cover
the functional mode only.

How the arcs are compared
-------------------------

For each corner the check reads the view and times the routed macro flat in
OpenSTA, with the netlist, that corner's SPEF and the kit's cell and memory
Liberty at that corner. Each input is timed to each clock with no outside
delay, and its setup or hold figure is the data delay, less the capture
clock's insertion, plus the register's setup or hold. Each output gets its
latest and earliest arrival after the clock edge at the clock pin. Both sides
are read at the view's table point nearest 100 ps of slew (96.6 ps) and 20 fF
of load (23.4 fF), so that no interpolation stands between them.

An arc passes within 5% of the flat figure, or 5 ps where 5% is less. Two
timers reading the same SPEF differ by a few picoseconds on a path of any
length (slew merging and net reduction), so 5% of a 30 ps hold arc would fail
agreeing views. An arc in the view without a flat path, a flat path without an
arc, a driver with loads that the SPEF does not annotate, an unknown timing
type, an unparsed line or a failed timing run each fail.

The first comparison timed the outputs with the SDC's 5% derates and failed
227 of the 880 typical arcs, all of them clock-to-output (224 late and 3
early), by up to 6.4%.
The model writes its clock-to-output arcs nominal, because the top derates them
as cell delays, while its setup and hold arcs carry the macro's inner derates,
because the top derates no checks. ``llr_valid`` shows it at the typical
corner:

============================= ==========
Figure                        ns
============================= ==========
view, late clock-to-output    1.5333
flat, with the 5% derates     1.6173
flat, without derates         1.5403
============================= ==========

The check now times the outputs without derates and keeps them on the inputs.
The chip must therefore derate the macro's delay arcs with its own cell
derates, and must not add check derates to its setup and hold arcs.

Results
-------

Every arc passed at every corner. The worst arc at each corner is the early
clock-to-output of ``llr_data[46]``.

====== ======== ============ ============ ================ ================ ===========
Corner Arcs     Setup, worst Hold, worst  Late out, worst  Early out, worst Worst share
====== ======== ============ ============ ================ ================ ===========
slow   880      +0.4 ps      -0.4 ps      -46.8 ps         -49.1 ps         2.0%
typ    880      +0.3 ps      -0.3 ps      -26.8 ps         -28.0 ps         1.8%
fast   880      +0.2 ps      -0.2 ps      -15.0 ps         -15.2 ps         1.5%
====== ======== ============ ============ ================ ================ ===========

Each corner has 212 setup, 208 hold, 230 late and 230 early arcs. The
differences are the view less flat timing. The last lines of the check::

    slow largest difference by kind: early 230 arcs -49.1 ps, hold 208 arcs -0.4 ps, late 230 arcs -46.8 ps, setup 212 arcs +0.4 ps
    typ largest difference by kind: early 230 arcs -28.0 ps, hold 208 arcs -0.3 ps, late 230 arcs -26.8 ps, setup 212 arcs +0.3 ps
    fast largest difference by kind: early 230 arcs -15.2 ps, hold 208 arcs -0.2 ps, late 230 arcs -15.0 ps, setup 212 arcs +0.2 ps
    PASS liberty arcs: 2640 passed, 0 failed

The clock-to-output arcs of the views run 0.2 to 2% under flat timing, so the
chip sees each output slightly early. That is inside the limit but on the
optimistic side for setup at the decoder pool and the east neighbour.

Bad inputs
----------

``make test-views`` copies the typical view, makes one clock-to-output table
10% slower and runs the check on it::

    PASS  fault typ late llr_data[7] from clk rise 10% slower in a copy of the view: typ late llr_data[7] from clk rise went from PASS to FAIL, exit 1

The faulty arc read 1.6956 ns against 1.5464 ns flat (9.6%). A typical SPEF
cut after 60,000 of its nets failed 65,499 items, and a folder without the
netlist failed at once on the missing input.

Not compared
------------

* The views' minimum period, minimum pulse width and clock tree path arcs
  (two of each at every corner), pin capacitances and the transition and
  capacitance limits.
* ``scan_en`` and ``test_mode``, which are held by case analysis in the
  functional mode and have no arc.
* The shift mode, for which no view is written.
* The LEF against the GDS, and the netlist against the RTL.
* Any layout but the one in ``build/snap1``. The layout is being rebuilt on the
  1,580 x 2,370 um outline, and its views must be written and checked again.
