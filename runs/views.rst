Hand-off views of the final layout
==================================

The chip takes ``menkar_teq`` as an abstract, Liberty views and delivered
constraints for the ``func`` and ``shift`` modes, a netlist, SPEF, the GDS and
the pin order. ``make views`` writes them into ``build/views`` from whatever
routed layout ``FLOW_OUT`` holds, and never reruns the flow. A final database
older than an earlier stage of the flow is refused, because the flow is then
being rerun.

This record is of the final layout in ``build/flow``, built from commit
``bd9a623``, which taps each memory's clock ahead of its own capture flops
(1,580 x 2,370 um, ``6_final.odb`` with the MD5 sum
``d5f04efa14db6717519bb7e6b021115c``). The views were written from it and
committed in ``e1d41cd``, and then checked and built a second time::

    make views views-commit
    make check-views test-view-files test-views
    make views VIEWS_OUT=build/views_second2

The text views in ``views/`` were copied from ``build/views`` by
``make views-commit``. A layout built again must go through
``make views views-commit`` before sign-off, whose ``rebuilt`` check compares
the two. The views delivered with release 1.6, of both macros, were measured
again on their own layouts, in section Release 1.6 views.

Views
-----

=============================== ===============================================================
File                            Source
=============================== ===============================================================
``menkar_teq.lef``              abstract of the final database, TopMetal1 obstruction as drawn
``menkar_teq_CORNER.lib``       timing model of the final database at that corner, with the
                                die area and the corner's leakage
``menkar_teq_shift_CORNER.lib`` the same in the ``shift`` mode, from
                                ``constraints/shift_views.sdc``
``menkar_teq_MODE_CORNER.sdc``  ``constraints/MODE.sdc`` with the port budgets written as
                                numbers from the clock arrival measured at that corner
``pin_order.csv``               signal pins by edge, written from the routed DEF
``menkar_teq_typ.spef``         extraction of the final database with the flow's rules
``menkar_teq_slow.spef``        the typical file with every capacitance 12% higher
``menkar_teq_fast.spef``        the typical file with every capacitance 12% lower
``menkar_teq.v``                netlist of the final database, scan chains in, fill cells out
``menkar_teq.gds``              the flow's merged GDS, cells and memories included
``manifest.txt``                size and SHA-256 of each of the files above
=============================== ===============================================================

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

    set_input_delay -clock clk -max 5.926 $sample_inputs

========= ========= ============= ============= =============
Clock     Registers Slow (ns)     Typical (ns)  Fast (ns)
========= ========= ============= ============= =============
clk       12,981    1.688 / 1.866 1.055 / 1.166 0.699 / 0.772
reg_clk   322       1.042 / 1.151 0.654 / 0.723 0.436 / 0.482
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
slack differs by more than 20 ps. On the current layout every port side passed
in all six files, and the worst difference was 1.2 ps (``cmd_in_addr[0]`` at
the fast corner, on both sides and in both modes). The figures are the slack
under the delivered file less the slack under the mode SDC:

====== ====== ================================ ================================
Mode   Corner Max side, worst                  Min side, worst
====== ====== ================================ ================================
func   slow   ``in_data[14]`` -0.9 ps          ``cmd_in_addr[0]`` +1.0 ps
func   typ    ``cmd_in_addr[4]`` +0.6 ps       ``rsp_out_rdata[4]`` +0.7 ps
func   fast   ``cmd_in_addr[0]`` +1.2 ps       ``cmd_in_addr[0]`` -1.2 ps
shift  slow   ``in_data[18]`` -0.9 ps          ``cmd_in_addr[0]`` +1.0 ps
shift  typ    ``cmd_in_addr[0]`` +0.6 ps       ``cmd_in_wdata[3]`` -0.7 ps
shift  fast   ``cmd_in_addr[0]`` +1.2 ps       ``cmd_in_addr[0]`` -1.2 ps
====== ====== ================================ ================================

To see what that choice is worth, we also wrote the typical files of both
modes with the midpoint of early and late on both sides and compared them the
same way::

    awk '/^#/ {print; next} {m = ($2 + $3) / 2; printf "%s %.6f %.6f %s\n", $1, m, m, $4}' \
        build/views/sdc/arrival_MODE_typ.tsv > build/views_midpoint2/arrival_MODE_typ.tsv
    python3 flow/delivered_sdc.py write constraints/MODE.sdc build/views_midpoint2/arrival_MODE_typ.tsv typ build/views_midpoint2/menkar_teq_MODE_typ.sdc
    python3 tests/views/sdc_compare.py build/views func:typ shift:typ --sdc func:typ=... --sdc shift:typ=... --work build/views_midpoint2/compare

Over the two modes, the midpoint files failed 876 of the 880 port sides (all
but the bounds of the two resets), and the delivered ones passed all of them.
The figures below are the slack under the delivered file less the slack under
the mode SDC, in ps, over the ports of each group, taken from the port slacks
in ``build/views_midpoint2/compare`` and ``build/views/sdc_compare``. The two
modes agreed port by port to within 0.6 ps:

======================= ====== ================ ================
Ports                   Side   Midpoint         Late and early
======================= ====== ================ ================
``clk`` inputs          max    +55.1 to +55.7   -0.4 to +0.2
``clk`` inputs          min    +55.8 to +55.9   -0.2 to -0.1
``clk`` outputs         max    -55.7 to -55.1   -0.2 to +0.4
``clk`` outputs         min    -55.9 to -55.8   +0.1 to +0.2
``reg_clk`` inputs      max    +34.5 to +34.6   +0.5 to +0.6
``reg_clk`` inputs      min    +34.3 to +34.4   -0.7 to -0.6
``reg_clk`` outputs     max    -34.6 to -34.5   -0.6 to -0.5
``reg_clk`` outputs     min    -34.4 to -34.3   +0.6 to +0.7
======================= ====== ================ ================

The rows are the ``func`` mode at the typical corner. The groups follow the
delivered SDC (``clk`` takes the sample inputs, ``llr_*`` and scan chains 0 to
6, ``reg_clk`` the register chain and scan chain 7). The midpoint offset is
half the early-to-late spread of each clock (55.5 and 34.4 ps), and it would
have timed the inputs more leniently than sign-off and the outputs more
strictly. The same comparison on the earlier layout of commit ``a88d48d`` had
also failed 876 of the 880 port sides, by half-spreads of 55.7 and 34.4 ps.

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
  drawn shapes (496, 1,979, 2,629, 5,024 and 5,533 rectangles), and on
  TopMetal1 exactly the 62 drawn straps.
* Nothing at all on TopMetal2, which the layout does not use either, so the
  chip's grid is free to cross the macro.

The tool's abstract has one TopMetal1 obstruction from the first strap to the
last, because it grows every shape by ten pitches and the 21.2 um gaps
between the straps close. ``flow/abstract.tcl`` also writes the drawn
TopMetal1 shapes of the supply nets, and ``flow/abstract_post.py`` puts them
in place of that block. It also replaces the tool's first line, which names
the tool and its build, with one of our own. ``make check-lef`` on the tool's
own abstract (one of the bad inputs below) gave::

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
slow   3,380,847         3,744,600             115.9
typ    3,380,847         3,744,600             25.9
fast   3,380,847         3,744,600             58.5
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

    slow: 880 arcs compared, worst early cmd_out_req from reg_clk rise -35.3 ps (2.1%, limit 82.2 ps)
    typ: 880 arcs compared, worst early cmd_out_req from reg_clk rise -20.3 ps (2.0%, limit 51.9 ps)
    fast: 880 arcs compared, worst early cmd_out_req from reg_clk rise -11.4 ps (1.6%, limit 34.7 ps)
    PASS liberty arcs: 2640 passed, 0 failed

====== ====== ============ ============ ================ ================
Corner Arcs   Setup, worst Hold, worst  Late out, worst  Early out, worst
====== ====== ============ ============ ================ ================
slow   880    +0.4 ps      +0.8 ps      -34.6 ps         -35.3 ps
typ    880    +0.3 ps      +0.4 ps      -19.9 ps         -20.3 ps
fast   880    +0.2 ps      -0.1 ps      -11.1 ps         -11.4 ps
====== ====== ============ ============ ================ ================

Each corner has 212 setup, 208 hold, 230 late and 230 early arcs, and the
differences are the view less flat timing. The clock-to-output arcs run up to
2.1% under flat timing, so the chip sees each output slightly early. That is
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

    PASS  func slow ports constrained: every port has a delay, a case value or a bound; bound only: reg_rst_n (slack 5.476 ns), rst_n (slack 5.395 ns)
    PASS delivered sdc: 24 passed, 0 failed
    PASS delivered sdc against the mode: 12 passed, 0 failed
    PASS abstract lef: 11 passed, 0 failed
    PASS liberty views: 29 passed, 0 failed

The delivered SDCs time the macro, on our own extraction, with these worst
slacks (ns):

====== ================ ================ ================= =================
Corner ``func`` setup   ``func`` hold    ``shift`` setup   ``shift`` hold
====== ================ ================ ================= =================
slow   0.457            0.141            3.578             0.212
typ    1.389            0.071            4.525             0.118
fast   1.603            0.028            5.087             0.057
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
    PASS  fault typ late llr_data[8] from clk rise 10% slower in a copy of the view: typ late llr_data[8] from clk rise went from PASS to FAIL, exit 1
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
into ``build/views_second2`` gave a manifest equal to the first in all 16
files, the SPEF, the netlist and the GDS included. The GDS view is a copy of
the flow's merged GDS, which was not written again between the two builds
(MD5 ``951cd0bed45c90e3253bd53fd2bd5565`` throughout), so its match shows only
that the copy is faithful, not that the merge repeats.

The configuration's ``[[rebuilt]]`` entries cover the LEF, the three Liberty
views, the six SDCs and the pin order. On the committed set::

    signoff run signoff/menkar_teq.toml --only rebuilt --out build/views_rebuilt2
    PASS  rebuilt      11 of 11 items passed, 2 s

With one budget of the typical ``func`` SDC changed from 5.226 to 5.326 ns in
``views/``, and then with one ``cell_rise`` entry of ``llr_valid`` in the
typical Liberty view 2% higher, the same run (into
``build/views_rebuilt2_bad``) failed. Both files were copied back from
``build/views`` afterwards, and the run passed again::

    FAIL  rebuilt      10 of 11 items passed, 2 s
            fail views/menkar_teq_func_typ.sdc: differs from build/views/menkar_teq_func_typ.sdc
    FAIL  rebuilt      10 of 11 items passed, 1 s
            fail views/menkar_teq_typ.lib: 1 entries differ from build/views/menkar_teq_typ.lib: menkar_teq/llr_valid/timing/cell_rise/values (1.48442 against 1.45531)

Timings
-------

All with four threads, on a machine shared with other runs. A whole sign-off
run of another build was on the machine at the same time, and the load stood
at 15 to 22 on 15 cores, so these are not the times of an idle machine:

========================= ============== ==============
Step                      Time           Measured by
========================= ============== ==============
``make views``, empty     2 min 8 s      file times
``make views``, second    77 s           ``time``
``make check-views``      5 min 14 s     file times
``make test-view-files``  13 min 20 s    file times
``make test-views``       18 min 19 s    file times
midpoint comparison       4 min 7 s      ``time``
``rebuilt`` check         2 s            sign-off
========================= ============== ==============

The three checks ran as one ``make`` call from 14:42:15 to 15:19:08 UTC,
which printed no times of its own, so the split comes from the first and last
files that each step wrote. The second build ran beside ``make test-views``.
``make test-views`` includes ``make test-sdc-faults`` and
``tests/views/file_faults.py``.

Against the earlier layout
--------------------------

Moving the memory clock taps changed the views only a little. The figures of
the ``a88d48d`` layout are from the earlier version of this record:

======================================= ============== ==============
Figure                                  ``a88d48d``    ``bd9a623``
======================================= ============== ==============
``clk`` mean late arrival, slow         1.873 ns       1.866 ns
Worst arc difference                    1.9%, -32.3 ps 2.1%, -35.3 ps
Worst delivered SDC against the mode    0.9 ps         1.2 ps
``func`` setup slack, slow              0.524 ns       0.457 ns
``func`` hold slack, fast               0.054 ns       0.028 ns
Leakage, slow                           116.4 uW       115.9 uW
======================================= ============== ==============

Shift-mode Liberty views
------------------------

The chip's scan timing takes the macro's ``shift`` arcs, so the views also
hold a model of that mode at each corner, ``menkar_teq_shift_CORNER.lib``.
``flow/timing_view.tcl`` writes it as the functional one, in a session of its
own for each corner, from ``constraints/shift_views.sdc``: the shift
constraints without the outside drivers, with ``scan_en`` and ``test_mode``
at 1 and both clocks at 40 ns. The library names carry the mode, so the
functional views keep their names and a top-level run may load both. The die
area and the leakage go in as for the functional views.

These figures are from the same layout of ``bd9a623``, built again with the
shift views into an empty ``build/views``::

    make views check-views test-view-files test-views
    make views check-views FLOW_OUT=build/eco/flow VIEWS_OUT=build/eco/views
    make compare-abstract VIEWS_B=build/eco/views

The functional Liberty views, the abstract and the pin order came out equal
byte for byte to those in ``views/``. The six delivered SDCs did not: each
lacks three comment lines of the committed file, because the constraints'
repeated comments were merged after the views were committed. Their commands
and figures are unchanged, and ``make views-commit`` brings them in line.
``make views-commit`` now copies the three shift views with the others, and
the configuration's ``[[rebuilt]]`` entry for ``views/menkar_teq_*.lib`` takes
them in once they are committed. Sign-off was not run on them.

The shift views have the same ports and arcs as the functional ones. At the
arc check's table point they differ only in the resets' setup arcs, because
in ``shift`` the resets reach every register through the synchronizers'
bypass. Every other arc agreed with the functional view within 0.3 ps. The
figures are functional / shift, in ns:

============================ ================ ================ ================
Setup arc                    Slow             Typical          Fast
============================ ================ ================ ================
``rst_n`` to ``clk``         -0.503 / 2.489   -0.328 / 1.532   -0.225 / 0.974
``rst_n`` to ``reg_clk``     0.093 / 1.932    0.040 / 1.173    0.014 / 0.740
``reg_rst_n`` to ``clk``     -0.660 / 0.937   -0.422 / 0.553   -0.286 / 0.329
``reg_rst_n`` to ``reg_clk`` -0.065 / 2.497   -0.053 / 1.546   -0.047 / 0.981
============================ ================ ================ ================

The scan inputs have the same arcs in both modes, and the functional inputs
keep theirs in ``shift``: the timer keeps the scan flops' checks on both the
data and the scan input whichever value ``scan_en`` holds. The chip's scan
timing therefore also sees the functional inputs' arcs, as in the functional
views.

``make check-views`` times the routed macro flat with
``constraints/shift_views.sdc`` and compares the shift views as the
functional ones. Every arc passed at every corner::

    shift slow: 880 arcs compared, worst early cmd_out_req from reg_clk rise -35.3 ps (2.1%, limit 82.2 ps)
    shift typ: 880 arcs compared, worst early cmd_out_req from reg_clk rise -20.2 ps (2.0%, limit 51.9 ps)
    shift fast: 880 arcs compared, worst early cmd_out_req from reg_clk rise -11.4 ps (1.6%, limit 34.7 ps)
    PASS liberty arcs, shift mode: 2640 passed, 0 failed

====== ====== ============ ============ ================ ================
Corner Arcs   Setup, worst Hold, worst  Late out, worst  Early out, worst
====== ====== ============ ============ ================ ================
slow   880    -0.6 ps      +0.8 ps      -34.6 ps         -35.3 ps
typ    880    +0.4 ps      +0.4 ps      -19.9 ps         -20.2 ps
fast   880    +0.2 ps      -0.1 ps      -11.1 ps         -11.4 ps
====== ====== ============ ============ ================ ================

The functional views gave the figures of Results above again, and
``make check-lib`` passed all 58 items of the six views.

``make test-views`` runs the arc check in each mode on a copy of that mode's
typical view with one clock-to-output table 10% slower, and in ``shift`` also
on the functional typical view in its place. ``tests/views/file_faults.py``
has three more bad copies of the typical shift view. All 21 faults of
``make test-views`` turned their items from PASS to FAIL, the 16 listed under
Bad inputs and these five::

    PASS  fault shift typ late llr_data[8] from clk rise 10% slower in a copy of the view: shift typ late llr_data[8] from clk rise went from PASS to FAIL, exit 1
    PASS  fault the functional typ view in place of the shift view: shift typ setup rst_n to clk rise went from PASS to FAIL, shift typ setup reg_rst_n to reg_clk rise went from PASS to FAIL, exit 1
    PASS  fault the typical shift model as the layout tool writes it: shift typ header went from PASS to FAIL, shift typ area went from PASS to FAIL, shift typ leakage went from PASS to FAIL, exit 1
    PASS  fault the typical shift view with the functional view's header: shift typ header went from PASS to FAIL, exit 1
    PASS  fault scan_in[0] without its hold arc in the shift view: shift typ arcs went from PASS to FAIL, exit 1

With the functional view in place of the shift view, all four reset arcs
failed, by 0.97 to 1.86 ns, and every other arc passed.

On a machine shared with a sign-off run, ``make views`` into an empty folder
took 1 min 32 s, ``make check-views`` 6 min 51 s for both modes,
``make test-view-files`` 12 min 58 s and ``make test-views`` 26 min 23 s.

A second layout folder
----------------------

``FLOW_OUT`` and ``VIEWS_OUT`` name the layout and the views, and no view
script names ``build/flow``. The bad copies of ``make test-views`` go into
``VIEWS_OUT/faults``, so two view folders can be tested side by side. With a
copy of the four final files (``6_final.odb``, ``.def``, ``.gds`` and
``.v``) in ``build/eco/flow``, ``make views check-views`` into
``build/eco/views`` read that folder in every session and gave a manifest
equal to that of ``build/views`` in all 19 files. Its ``make check-views``
passed in both modes with flat timing reports equal to those of
``build/views``. The folder held the same layout, so this shows that the
folders are followed, not how a changed layout fares.

``make compare-abstract VIEWS_A=... VIEWS_B=...`` runs ``diff`` on the LEF
and on the pin order of two view folders and fails on any difference. It
passed on the two folders above, and failed on a copy with one shape of
``llr_valid`` 0.5 um off in the LEF and on a copy with two lines of the pin
order swapped.

Release 1.6 views
-----------------

Release 1.6 is a new layout of every layer of both macros. Their views were
built by ``make views`` into ``build/views`` from ``build/flow`` and into
``build/one_lane/views`` from ``build/one_lane/flow``, and the text views were
committed in ``22a97bc``. This section measures those delivered views again.
The layouts are those that sign-off runs S24 and S25 judged, built from commit
``b5eb68b``, with ``6_final.def`` MD5 ``4669db1d9556eef87291f3dcdd3ca14d``
(two lanes) and ``9b809eabc78bd620991052e13eeeaa2e`` (one lane). Every
committed text view equals its file in the build folder byte for byte, and
each committed manifest, less its first line, equals the build's.

The views were not built again. ``make -o`` on the layout stamp keeps make
from remaking the views, because the stamp's recipe always runs and a dry run
then lists every view as out of date. With it, ``make -n`` listed the checks
alone. These ran in this order, at most four threads at a time::

    make -o build/views/layout.stamp check-views
    make TOP=menkar_teq_one_lane -o build/one_lane/views/layout.stamp check-views
    make check-abstract-route
    make TOP=menkar_teq_one_lane check-abstract-route
    make -o build/views/layout.stamp compare-sdc
    make TOP=menkar_teq_one_lane -o build/one_lane/views/layout.stamp compare-sdc
    make -o build/views/layout.stamp check-lef check-lib
    make TOP=menkar_teq_one_lane -o build/one_lane/views/layout.stamp check-lef check-lib
    make -o build/views/layout.stamp test-views
    make -o build/views/layout.stamp test-sdc
    make TOP=menkar_teq_one_lane -o build/one_lane/views/layout.stamp test-sdc

All but the last three passed, which are taken up further down. The worst arc of each size and mode, and the verdicts::

    slow: 880 arcs compared, worst early cmd_out_hop[1] from reg_clk rise -36.9 ps (2.1%, limit 87.9 ps)
    PASS liberty arcs: 2640 passed, 0 failed
    shift slow: 880 arcs compared, worst early cmd_out_hop[1] from reg_clk rise -37.0 ps (2.1%, limit 87.9 ps)
    PASS liberty arcs, shift mode: 2640 passed, 0 failed
    slow: 664 arcs compared, worst early rsp_out_rdata[2] from reg_clk rise -29.1 ps (1.7%, limit 84.1 ps)
    PASS liberty arcs: 1992 passed, 0 failed
    shift slow: 664 arcs compared, worst early rsp_out_rdata[2] from reg_clk rise -29.1 ps (1.7%, limit 84.1 ps)
    PASS liberty arcs, shift mode: 1992 passed, 0 failed
    PASS  nets routed: 762 nets of 762 in the routed DEF, 624 of 624 nets to a port wired; 0 of the 138 abutted nets got wires
    PASS abstract route: 6 passed, 0 failed
    PASS  nets routed: 546 nets of 546 in the routed DEF, 408 of 408 nets to a port wired; 0 of the 138 abutted nets got wires
    PASS abstract route: 6 passed, 0 failed
    PASS  func slow budgets: max worst llr_data[15] +0.8 ps; min worst cmd_in_addr[0] -0.5 ps; limit 20 ps
    PASS  shift slow budgets: max worst in_data[0] -0.8 ps; min worst cmd_out_wdata[8] +0.5 ps; limit 20 ps
    PASS delivered sdc against the mode: 12 passed, 0 failed
    PASS  func typ budgets: max worst cmd_in_addr[0] -0.9 ps; min worst cmd_in_addr[1] +1.0 ps; limit 20 ps
    PASS delivered sdc against the mode: 12 passed, 0 failed
    PASS abstract lef: 11 passed, 0 failed
    PASS liberty views: 58 passed, 0 failed

The two-lane lines come first in each pair. ``check-lef`` and ``check-lib``
passed with the same counts at both sizes. The figures of both sizes follow.
The clock arrivals are the mean early and late arrival from the headers of the
delivered SDCs, which gave the same figures in both modes. Leakage and area are
from the Liberty views, and the LEF figures from the abstracts.

=============================== ====================== ======================
Figure                          ``menkar_teq``         ``menkar_teq_one_lane``
=============================== ====================== ======================
LEF size                        1,580 x 2,370 um       1,207.2 x 1,810.62 um
Signal pins                     225 (110 in, 115 out)  171 (86 in, 85 out)
Pins on Metal3 and Metal4       92 and 133             92 and 79
Supply straps, ``VDD``/``VSS``  31 / 31                23 / 24
Strap width and pitch           4 um, 50.4 um          4 um, 50.4 um
First ``VSS`` and ``VDD`` strap 20.68 and 45.88 um     20.68 and 45.88 um
Die area in the views           3,744,600 um2          2,185,780 um2
Leakage, slow / typ / fast      115.2 / 25.2 / 56.0 uW 65.4 / 14.3 / 31.6 uW
``clk`` registers               13,181                 7,710
``clk``, slow (ns)              1.911 / 2.113          1.511 / 1.670
``clk``, typical (ns)           1.219 / 1.347          0.957 / 1.058
``clk``, fast (ns)              0.819 / 0.906          0.643 / 0.711
``reg_clk`` registers           354                    344
``reg_clk``, slow (ns)          1.220 / 1.349          1.060 / 1.172
``reg_clk``, typical (ns)       0.766 / 0.846          0.676 / 0.747
``reg_clk``, fast (ns)          0.505 / 0.558          0.457 / 0.505
Worst arc, ``func``             2.1%, -36.9 ps         1.7%, -29.1 ps
Worst arc, ``shift``            2.1%, -37.0 ps         1.7%, -29.1 ps
Delivered SDC against the mode  0.8 ps                 1.0 ps
Abstract route                  762 nets, 0 violations 546 nets, 0 violations
=============================== ====================== ======================

The worst arcs are all the early clock-to-output arc at the slow corner, the
view earlier than flat timing, on ``cmd_out_hop[1]`` at two lanes and on
``rsp_out_rdata[2]`` at one lane. The typical and fast corners gave 1.8% and
1.5% at two lanes and 1.6% and 1.3% at one lane, in both modes. The setup and
hold arcs agreed with flat timing within 1.2 ps at two lanes and 1.6 ps at
one lane. Both largest differences are setup arcs of ``reg_rst_n`` in the
shift views at the slow corner (to ``reg_clk`` at two lanes, to ``clk`` at one
lane). The port slack under each delivered SDC less that under the mode SDC
was within 0.8 ps over the 440 port sides of every two-lane file,
and within 1.0 ps over the 332 of every one-lane file (``cmd_in_addr[1]``,
min side, typical corner, both modes). The leakage of the shift views equals
that of the functional ones to 0.01 uW. The LEF's Metal1 to Metal5
obstructions are one rectangle over the whole die at both sizes, and its
TopMetal1 obstructions are the drawn straps (62 and 47).

Against release 1.3's views above, the two-lane figures moved as follows.
The LEF changed only in its antenna figures since release 1.5, and the pin
order not at all, so the pins and straps are as before:

======================================= ============== ==============
Figure                                  Release 1.3    Release 1.6
======================================= ============== ==============
``clk`` registers                       12,981         13,181
``clk`` mean late arrival, slow         1.866 ns       2.113 ns
``reg_clk`` registers                   322            354
``reg_clk`` mean late arrival, slow     1.151 ns       1.349 ns
Worst arc difference, ``func``          2.1%, -35.3 ps 2.1%, -36.9 ps
Worst arc difference, ``shift``         2.1%, -35.3 ps 2.1%, -37.0 ps
Worst delivered SDC against the mode    1.2 ps         0.8 ps
Leakage, slow                           115.9 uW       115.2 uW
======================================= ============== ==============

The arrival of ``clk`` moves by 0.69 ns (early) and 0.77 ns (late) between
the slow and the typical corner at two lanes, and by 0.55 and 0.61 ns at one
lane, so the delivered files must still be read corner by corner.

The shift views were compared with the functional views of the same corner
by a short script, not kept in the project, that reads both files with the
arc check's own Liberty reader and takes every arc at the arc check's table
point (96.6 ps, 23.4 fF). Both modes have the same 880 arcs at two lanes and
664 at one lane. Apart from the four reset setup arcs, the largest difference
was 0.27 ps at two lanes (early ``rsp_out_rdata[9]`` from ``reg_clk`` fall,
slow) and 0.28 ps at one lane (early ``rsp_out_ack`` from ``reg_clk`` fall,
slow), and none reached 0.5 ps. The reset setup arcs are larger in ``shift``,
by 0.65 to 4.66 ns at two lanes and 0.72 to 3.34 ns at one lane. The figures
are functional / shift, in ns:

============================ ============== ============== ==============
Setup arc, two lanes         Slow           Typical        Fast
============================ ============== ============== ==============
``rst_n`` to ``clk``         -0.838 / 3.821 -0.556 / 2.355 -0.393 / 1.526
``rst_n`` to ``reg_clk``     -0.136 / 1.971 -0.105 / 1.186 -0.084 / 0.744
``reg_rst_n`` to ``clk``     -0.775 / 0.868 -0.512 / 0.495 -0.358 / 0.289
``reg_rst_n`` to ``reg_clk`` -0.073 / 3.032 -0.061 / 1.865 -0.049 / 1.174
============================ ============== ============== ==============

============================ ============== ============== ==============
Setup arc, one lane          Slow           Typical        Fast
============================ ============== ============== ==============
``rst_n`` to ``clk``         -0.643 / 2.695 -0.427 / 1.609 -0.302 / 0.990
``rst_n`` to ``reg_clk``     -0.208 / 1.979 -0.150 / 1.176 -0.115 / 0.733
``reg_rst_n`` to ``clk``     -0.682 / 1.205 -0.448 / 0.690 -0.312 / 0.406
``reg_rst_n`` to ``reg_clk`` -0.247 / 3.084 -0.171 / 1.894 -0.125 / 1.197
============================ ============== ============== ==============

``check-views`` took 3 min 40 s at two lanes and 1 min 44 s at one lane,
``compare-sdc`` 4 min 33 s and 2 min 10 s, and each abstract route about 4 s.
``check-lef`` and ``check-lib`` took a few seconds each.

``make test-sdc`` and ``make test-views`` failed. Every delivered SDC of
release 1.6, at both sizes, fails the item ``ports constrained`` of
``make test-sdc``, and nothing else. The timer's ``check_setup`` lists one
warning for each spare clock gate (six at two lanes, eight at one lane),
besides the two resets without an input delay, which pass on their bound::

    FAIL  func slow ports constrained: Warning 1521: propagated logic value 0 differs from constraint value of 1 on pin spare_gate_south/GATE.; ...
    FAIL delivered sdc: 18 passed, 6 failed

The delivered files set ``set_case_analysis 1`` on ``spare_gate_*/GATE`` on
purpose, so that the spare flops are timed as if their gate were open, while
each gate's enable is tied low in the netlist. The check counts the warning as
a problem. The case analysis came in with the spare cells of release 1.4
(commit ``ef767c5``), and the views of releases 1.4 and 1.5 were not tested
here. ``make test-views`` (two lanes) starts with the SDC faults, whose
two faults on ``ports constrained`` could not show on a file that already fails
it. It stopped there after 3 min 12 s::

    FAIL  fault set_input_delay of llr_ready removed: 'func typ ports constrained' is FAIL on the real input, so the fault cannot show
    FAIL delivered sdc faults: 3 caught, 2 missed

The arc faults and the file faults of ``make test-views`` therefore did not
run, and ``make test-views`` was not run at one lane. Neither the check nor
the constraints were changed in this record.

Not run in this record: ``make check-pinmatch`` and a second build into
another folder. Both ran later in the release's ``make signoff`` from a clean
checkout of a8f7608 (runs S26 and S27), whose ``rebuilt`` check found the
committed views equal to that fresh build (14 of 14 at each size) and whose
project checks passed ``check-pinmatch`` (94 of 94 at each size) and
``check-views`` with the same worst arcs as above. The views' minimum
period, minimum pulse width and insertion delay were not compared.

Not checked
-----------

* The delivered budgets against a sign-off run of the chip, and the shift
  SDCs' slack against a shift-mode sign-off run. The comparison above is with
  the mode SDCs as our own timer reads them.
* The Liberty views' minimum period, minimum pulse width and insertion delay
  figures, which ``make check-views`` lists as not compared, and whether the
  insertion delay carries the derates.
* The LEF's Metal1 to Metal5 obstructions against the GDS, beyond their
  layers and the die, and the netlist against the RTL.
* That the flow's GDS merge gives the same file twice. Both view builds copied
  the one merged GDS of the layout, which was not written again.
* The shift views in sign-off's ``rebuilt`` check, which was not run. They
  are in ``views/`` only after ``make views-commit``.
* ``make test-view-files`` and ``make test-views`` on a second view folder.
* Any layout but the one named above and, in section Release 1.6 views, the
  layouts of S24 and S25. A layout built again needs the views written,
  checked and committed again.
