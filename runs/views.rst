Hand-off views of the final layout
==================================

The chip takes ``menkar_teq`` as an abstract, three Liberty views, a netlist,
SPEF, delivered constraints for the ``func`` and ``shift`` modes, the GDS and
the pin order. ``make views`` writes them into ``build/views`` from whatever
routed layout ``FLOW_OUT`` holds, and never reruns the flow. A final database
older than an earlier stage of the flow is refused, because the flow is then
being rerun.

This record is of the final layout in ``build/flow``, made by ``make gds`` at
commit ``a88d48d`` (1,580 x 2,370 um, ``6_final.odb`` with the MD5 sum
``9f54342b2d34484aecde4ea20260e2dc``)::

    make views check-views test-view-files test-views
    make views VIEWS_OUT=build/views_second
    make views-commit

The text views in ``views/`` were copied from ``build/views`` by the last
command. A layout built again must go through ``make views views-commit``
before sign-off, whose ``rebuilt`` check compares the two.

Views
-----

============================== ===============================================================
File                           Source
============================== ===============================================================
``menkar_teq.lef``             abstract of the final database, TopMetal1 obstruction as drawn
``menkar_teq_CORNER.lib``      timing model of the final database at that corner, with the
                               die area and the corner's leakage
``menkar_teq_MODE_CORNER.sdc`` ``constraints/MODE.sdc`` with the port budgets written as
                               numbers from the clock arrival measured at that corner
``pin_order.csv``              signal pins by edge, written from the routed DEF
``menkar_teq_typ.spef``        extraction of the final database with the flow's rules
``menkar_teq_slow.spef``       the typical file with every capacitance 12% higher
``menkar_teq_fast.spef``       the typical file with every capacitance 12% lower
``menkar_teq.v``               netlist of the final database, scan chains in, fill cells out
``menkar_teq.gds``             the flow's merged GDS, cells and memories included
``manifest.txt``               size and SHA-256 of each of the files above
============================== ===============================================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, memories at -55 C). We extract the parasitics ourselves rather
than take sign-off's files, so that the views need nothing but the layout.
Sign-off forms its slow and fast RC corners by scaling every capacitance by
1.12 and 0.88, and the views do the same through the SPEF's capacitance unit.

Delivered constraints
---------------------

The mode SDCs in ``constraints/`` count each port budget from the mean clock
arrival at the registers, through the sign-off command's ``at_mean_arrival``.
That procedure is not available to the chip, so the delivered files carry the
arrival as numbers. ``flow/delivered_sdc.py`` takes the mode SDC's lines up to
its ``source`` of the procedures (clocks, uncertainty, derates, case analysis,
drivers and loads). ``flow/clock_arrival.tcl`` reads them on the final database
with that corner's SPEF and propagated clocks, and averages the early and the
late arrival over every rising-edge register of each clock, leaving out the
memories and the clock gates. ``flow/delivered_sdc.py`` then writes the mode
SDC again with ``-clock CLOCK``, and moves each ``-max`` budget by the mean
late arrival and each ``-min`` budget by the mean early one, added to an input
delay and taken from an output delay. A line such as::

    set_input_delay {*}$clk_outside -max 4.06 $sample_inputs

becomes, at the slow corner::

    set_input_delay -clock clk -max 5.933 $sample_inputs

========= ========= ============= ============= =============
Clock     Registers Slow (ns)     Typical (ns)  Fast (ns)
========= ========= ============= ============= =============
clk       12,981    1.694 / 1.873 1.058 / 1.170 0.700 / 0.773
reg_clk   322       1.039 / 1.149 0.653 / 0.722 0.436 / 0.482
========= ========= ============= ============= =============

The figures are the mean early and late arrival, from
``build/views/sdc/arrival_MODE_CORNER.tsv``. Both modes gave the same figures,
because the case values of ``scan_en`` and ``test_mode`` change no clock path.
The arrival of ``clk`` moves by about 0.7 ns between the slow and the typical
corner, over a tenth of its period, so one set of numbers cannot serve every
corner. Every mode therefore has a file for each corner, to be read with the
Liberty view and SPEF of the same corner. The files set
``set_propagated_clock [all_clocks]``, because the budgets count from the
built tree.

Late for ``-max`` and early for ``-min`` is what the mode SDC's
``-reference_pin`` gives in the timer, where the reference is one register
near the mean. ``make compare-sdc`` times every port of the macro under each
delivered file and under the mode SDC it came from, and fails where a port's
slack differs by more than 20 ps. To see what that choice is worth, we also
wrote the typical files of both modes with the midpoint of early and late on
both sides and compared them the same way::

    awk '...' build/views/sdc/arrival_MODE_typ.tsv > build/views_midpoint/arrival_MODE_typ.tsv   # early = late = midpoint
    python3 flow/delivered_sdc.py write constraints/MODE.sdc build/views_midpoint/arrival_MODE_typ.tsv typ build/views_midpoint/menkar_teq_MODE_typ.sdc
    python3 tests/views/sdc_compare.py build/views func:typ shift:typ --sdc func:typ=... --sdc shift:typ=... --work build/views_midpoint/compare

Over the two modes, the midpoint files failed 876 of the 880 port sides (all
but the bounds of the two resets), and the delivered ones passed all of them. The figures below are the
slack under the delivered file less the slack under the mode SDC, in ps, over
the ports of each group, and the two modes agreed to within 0.5 ps:

======================= ====== ================ ================
Ports                   Side   Midpoint         Late and early
======================= ====== ================ ================
``clk`` inputs          max    +55.0 to +55.6   -0.5 to 0.0
``clk`` inputs          min    +55.8 to +55.9   -0.2 to -0.1
``clk`` outputs         max    -55.6 to -55.0   -0.1 to +0.5
``clk`` outputs         min    -55.9 to -55.8   +0.1 to +0.2
``reg_clk`` inputs      max    +34.7 to +34.8   -0.3 to -0.2
``reg_clk`` inputs      min    +33.9 to +34.0   -0.1 to 0.0
``reg_clk`` outputs     max    -34.8 to -34.7   +0.2 to +0.3
``reg_clk`` outputs     min    -34.0 to -33.9   0.0 to +0.1
======================= ====== ================ ================

The rows are the ``func`` mode at the typical corner. The midpoint offset is
half the early-to-late spread of each clock (55.7 and 34.4 ps), and it would
have timed the inputs more leniently than sign-off and the outputs more
strictly. Across all six delivered files the worst difference was 0.9 ps
(``llr_data[13]`` max at slow in ``func``, ``in_data[13]`` max at slow in
``shift``).

Abstract
--------

The LEF holds ``CLASS BLOCK`` and ``SIZE 1580 BY 2370`` and the following.

* 225 signal pins, each with its direction, layer and shape as in the routed
  DEF (92 on Metal3, 133 on Metal4). The 110 inputs carry
  ``ANTENNAGATEAREA`` and the 115 outputs ``ANTENNADIFFAREA``, with the
  partial metal and cut areas on their layers.
* ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) as the 31 TopMetal1
  straps of each net, 4 um wide, full height and 50.4 um apart, the first
  ``VSS`` strap at x = 20.68 um and the first ``VDD`` strap at 45.88 um.
* Obstructions on Metal1 to Metal5 as the layout tool grows and merges the
  drawn shapes (502, 1,952, 2,505, 5,078 and 5,554 rectangles), and on
  TopMetal1 exactly the 62 drawn straps.
* Nothing at all on TopMetal2, which the layout does not use either, so the
  chip's grid is free to cross the macro.

The tool's abstract has one TopMetal1 obstruction from the first strap to the
last, because it grows every shape by ten pitches and the 21.2 um gaps
between the straps close. ``flow/abstract.tcl`` also writes the drawn
TopMetal1 shapes of the supply nets, and ``flow/abstract_post.py`` puts them
in place of that block. It also replaces the tool's first line, which names
the tool and its build, with one of our own. ``make check-lef`` on the tool's
own abstract gave::

    FAIL  TopMetal1 as drawn: 1 obstructions, the widest 1541.2 um, against 62 drawn straps

=================================== ===================== ================
TopMetal1 obstruction               Tool's abstract       View
=================================== ===================== ================
Shapes                              1                     62
Widest                              1,541.2 um            4 um
Free between the straps             none                  21.2 um gaps
=================================== ===================== ================

Liberty views
-------------

Each view holds every port with its capacitance and ``max_transition`` (and
``max_capacitance`` on the outputs), setup and hold arcs of every clocked input
against its clock, late and early clock-to-output arcs of every output, and the
insertion delay of ``clk`` and ``reg_clk`` as ``min_clock_tree_path`` and
``max_clock_tree_path``. ``rst_n`` and ``reg_rst_n`` have setup arcs to both
clocks from their ``set_max_delay`` bound, and no hold arcs because of their
hold false path. ``scan_en`` and ``test_mode`` are held by case analysis and
have none.

The timing model gives no leakage, and an area of 3,380,847 um2, less than the
outline. ``flow/timing_view.tcl`` also writes the die area and the total
leakage from ``report_power`` at the corner, and ``flow/liberty_post.py``
writes them into the view with a first line of our own.

====== ================= ===================== ======================
Corner Model area (um2)  View area (um2)       Leakage (uW)
====== ================= ===================== ======================
slow   3,380,847         3,744,600             116.4
typ    3,380,847         3,744,600             26.0
fast   3,380,847         3,744,600             58.7
====== ================= ===================== ======================

The fast corner leaks more than the typical one because the kit's fast cells
at 1.32 V leak more at -40 C than the typical cells at 25 C.

Derates and on-chip variation
-----------------------------

The views are written from ``constraints/func_views.sdc``, the functional
constraints without the outside drivers, with the 5% early and late derates on
cells and nets. The model writes its clock-to-output arcs without those
derates and its setup and hold arcs with them. ``make check-views`` times the
flat side the same way, with the derates on the input checks and without them
on the outputs, and agrees with the views to within a picosecond on the checks.
The chip must therefore derate the macro's clock-to-output arcs as cell
delays, as it derates its own cells, and must not add derates to the macro's
setup and hold arcs. Whether the insertion delay arcs carry the derates was
not checked.

How the arcs are compared
-------------------------

For each corner ``checks/liberty_arcs.py`` reads the view and times the
routed macro flat in OpenSTA, with the netlist, that corner's SPEF and the
kit's cell and memory Liberty at that corner. Each input is timed to each clock
with no outside delay, and its setup or hold figure is the data delay, less
the capture clock's insertion, plus the register's setup or hold. Each output
gets its latest and earliest arrival after the clock edge at the clock pin.
Both sides are read at the view's table point nearest 100 ps of slew (96.6 ps)
and 20 fF of load (23.4 fF), so that no interpolation stands between them.

An arc passes within 5% of the flat figure, or 5 ps where 5% is less. Two
timers reading the same SPEF differ by a few picoseconds on a path of any
length (slew merging and net reduction), so 5% of a 30 ps hold arc would fail
agreeing views. An arc without a flat path, a flat path without an arc, a
driver with loads that the SPEF does not annotate, an unknown timing type, an
unparsed line or a failed timing run each fail.

Results
-------

Every arc passed at every corner::

    slow: 880 arcs compared, worst early rsp_out_rdata[13] from reg_clk rise -32.3 ps (1.9%, limit 84.3 ps)
    typ: 880 arcs compared, worst early rsp_out_rdata[13] from reg_clk rise -18.4 ps (1.7%, limit 53.0 ps)
    fast: 880 arcs compared, worst early rsp_out_rdata[13] from reg_clk rise -10.5 ps (1.5%, limit 35.3 ps)
    PASS liberty arcs: 2640 passed, 0 failed

====== ====== ============ ============ ================ ================
Corner Arcs   Setup, worst Hold, worst  Late out, worst  Early out, worst
====== ====== ============ ============ ================ ================
slow   880    +0.5 ps      +0.4 ps      -31.6 ps         -32.3 ps
typ    880    +0.3 ps      -0.3 ps      -18.1 ps         -18.4 ps
fast   880    +0.2 ps      -0.2 ps      -10.2 ps         -10.5 ps
====== ====== ============ ============ ================ ================

Each corner has 212 setup, 208 hold, 230 late and 230 early arcs, and the
differences are the view less flat timing. The clock-to-output arcs run up to
1.9% under flat timing, so the chip sees each output slightly early. That is
inside the limit but on the optimistic side for the outside paths of
``llr_*`` and the chain.

Checks of the view files
------------------------

``make test-view-files`` runs four checks on the built views.

* ``make test-sdc`` reads each of the six delivered SDCs in OpenSTA with the
  netlist, that corner's SPEF and the kit's Liberty. It fails on a line that
  sources a file, names a machine path or calls the sign-off's procedures, on
  any error, on any message while the SDC is read or a name that is not
  found, and on anything that ``check_setup`` lists: a clock, loop or
  unconstrained endpoint, an output without a delay, or an input without a
  delay that is not held by case analysis and has no ``set_max_delay`` bound.
* ``make compare-sdc`` compares the port slack under each delivered SDC with
  the mode SDC, as described above.
* ``make check-lef`` compares the abstract with the routed DEF: outline and
  class, every pin's name, direction and shapes, the antenna figures, the
  supply straps, the obstruction layers, TopMetal1 as drawn and TopMetal2
  free.
* ``make check-lib`` checks each Liberty view against the abstract's pins for
  the items listed above, and that the three corners have the same arcs. The
  clock of each port is given by name in the check and follows the interface
  specification, and a port that matches no role fails.

All passed::

    PASS  func slow ports constrained: every port has a delay, a case value or a bound; bound only: reg_rst_n (slack 5.438 ns), rst_n (slack 5.295 ns)
    PASS delivered sdc: 24 passed, 0 failed
    PASS delivered sdc against the mode: 12 passed, 0 failed
    PASS abstract lef: 11 passed, 0 failed
    PASS liberty views: 29 passed, 0 failed

The delivered SDCs time the macro, on our own extraction, with these worst
slacks (ns):

====== ================ ================ ================= =================
Corner ``func`` setup   ``func`` hold    ``shift`` setup   ``shift`` hold
====== ================ ================ ================= =================
slow   0.524            0.190            2.706             0.220
typ    1.280            0.109            3.989             0.123
fast   1.528            0.054            4.751             0.060
====== ================ ================ ================= =================

Bad inputs
----------

``make test-views`` runs the arc check on a copy of the typical view with one
clock-to-output table 10% slower, and ``make test-sdc-faults`` and
``tests/views/file_faults.py`` run the file checks on bad copies. Each fault
must turn the item it breaks from PASS to FAIL, and all 16 did::

    PASS  fault in_valid misspelt as in_vaild: func typ names match went from PASS to FAIL, exit 1
    PASS  fault set_input_delay of llr_ready removed: func typ ports constrained went from PASS to FAIL, exit 1
    PASS  fault set_output_delay of the chain outputs removed: func typ ports constrained went from PASS to FAIL, exit 1
    PASS  fault constraints/func.sdc as delivered: func typ stands alone went from PASS to FAIL, exit 1
    PASS  fault sample inputs' -max without the clock arrival: func typ budgets went from PASS to FAIL, exit 1
    PASS  fault typ late scan_out[6] from clk rise 10% slower in a copy of the view: typ late scan_out[6] from clk rise went from PASS to FAIL, exit 1
    PASS  fault the abstract as the layout tool writes it: TopMetal1 as drawn went from PASS to FAIL, header went from PASS to FAIL, exit 1
    PASS  fault in_data[3] without ANTENNAGATEAREA: antenna figures went from PASS to FAIL, exit 1
    PASS  fault an obstruction on TopMetal2: TopMetal2 free went from PASS to FAIL, obstruction layers went from PASS to FAIL, exit 1
    PASS  fault CLASS CORE: macro went from PASS to FAIL, exit 1
    PASS  fault llr_valid's shape 0.5 um off: pin shapes went from PASS to FAIL, exit 1
    PASS  fault the typical model as the layout tool writes it: typ header went from PASS to FAIL, typ area went from PASS to FAIL, typ leakage went from PASS to FAIL, exit 1
    PASS  fault cmd_in_req without its hold arc: typ arcs went from PASS to FAIL, exit 1
    PASS  fault reg_clk without its insertion delay: typ arcs went from PASS to FAIL, exit 1
    PASS  fault llr_valid without max_capacitance: typ limits went from PASS to FAIL, exit 1
    PASS  fault no cell_leakage_power: typ leakage went from PASS to FAIL, exit 1

The misspelt port was reported as ``Warning 366: misspelt.sdc line 33, port
'in_vaild' not found.``, and the removed input delay as ``llr_ready has no
input delay and no bound``.

Repeatability
-------------

Sign-off's ``rebuilt`` check requires the committed views to equal the ones
just built, with Liberty figures within 1% or 0.5 ps, so no view may carry a
date, a machine path or the tool's build. The tool's first lines of the LEF and
Liberty files are replaced, the pin order's header does not name the DEF's
folder, and the SDC header names only files of the project. The second build
into ``build/views_second`` gave a manifest equal to the first in all 16
files, the SPEF, the netlist and the GDS included.

The configuration's ``[[rebuilt]]`` entries cover the LEF, the three Liberty
views, the six SDCs and the pin order. On the committed set::

    signoff run signoff/menkar_teq.toml --only rebuilt --out build/views_rebuilt
    PASS  rebuilt      11 of 11 items passed, 1 s

With one budget of the typical ``func`` SDC changed from 5.230 to 5.330 ns in
``views/``, and then with one ``cell_rise`` entry of ``llr_valid`` in the
typical Liberty view 2% higher, the same run failed, and both files were put
back afterwards::

    fail views/menkar_teq_func_typ.sdc: differs from build/views/menkar_teq_func_typ.sdc
    fail views/menkar_teq_typ.lib: 1 entries differ from build/views/menkar_teq_typ.lib: menkar_teq/llr_valid/timing/cell_rise/values (1.47374 against 1.44484)

Timings
-------

All with four threads, on a machine shared with other runs:

========================= ==========
Step                      Time
========================= ==========
``make views``, empty     75 s
``make views``, second    97 s
``make check-views``      181 s
``make test-view-files``  9 min 14 s
``make test-views``       14 min 25 s
midpoint comparison       3 min 12 s
``rebuilt`` check         2 s
========================= ==========

The second build ran beside the midpoint comparison. ``make test-views``
includes ``make test-sdc-faults`` and ``tests/views/file_faults.py``.

Not checked
-----------

* The delivered budgets against a sign-off run of the chip, and the shift
  SDCs' slack against a shift-mode sign-off run. The comparison above is with
  the mode SDCs as our own timer reads them.
* The Liberty views' minimum period, minimum pulse width and insertion delay
  figures, which ``make check-views`` lists as not compared, and whether the
  insertion delay carries the derates.
* The shift mode in Liberty, for which no view is written.
* The LEF's Metal1 to Metal5 obstructions against the GDS, beyond their
  layers and the die, and the netlist against the RTL.
* Any layout but the one named above. A layout built again needs the views
  written, checked and committed again.
