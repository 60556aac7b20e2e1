CI on a clean checkout
======================

``.ci/run`` installs what the checks use and runs ``make -j 2 ci``: the
sign-off checks on the RTL (lock, design, bench, coverage and mutants) beside
the full-size flow through detailed routing and its gate, then early sign-off
on the placed design, the equivalence proof of the last netlist and the
floorplan check. Coverage joined the sign-off checks once the RTL was frozen.

We ran it twice on a fresh clone in ``/var/cache``, with an empty ``HOME``
(a new ``mktemp -d`` folder) and no ``build`` folder, and put a time stamp on
every line of its output. The machine has 15 cores. At commit e1d41cd it
passed in 784 s (13 min 4 s), while other runs went on beside it (the views
checks at four threads among them). At commit 0c1c539, with nothing else
running, it passed in 517 s (8 min 37 s).

======================================= =========== =========== ===========================
Step                                    e1d41cd (s) 0c1c539 (s) Result
======================================= =========== =========== ===========================
package install (``apt-get``)           9           5           done
sign-off ``lock``                       0           0           N/A (1)
sign-off ``design``                     3           2           14 of 14
sign-off ``bench``                      35          18          15 of 15
sign-off ``coverage``                   38          20          3 of 3
sign-off ``mutants``                    666         480         2 of 2 (29 of 30, 18 of 20)
synthesis                               48          23          done
floorplan, scan swap, power grid        6           2           done
placement                               139         66          done
clock tree and its repair               42          27          done
global and detailed routing             157         108         done
ECO stage on extracted wires            82          33          done
flow gate                               24          12          passed
early sign-off on the placed design     184         146         passed
equivalence of the last netlist         107         95          equivalent
floorplan check                         14          12          84 of 84
whole ``.ci/run``                       784         517         passed
======================================= =========== =========== ===========================

The sign-off checks on the RTL ran in parallel with the flow (``-j 6`` inside
them), so the total is set by the mutants, which took 11 min 6 s and 8 min. The
flow to its gate took 8 min 18 s and 4 min 31 s. Both clones built the same
routed database as the working tree, byte for byte (``5_eco.odb``).

(1) The clone was not beside the project's usual checkout, so sign-off found
no locked files to compare and reported ``lock`` as not applicable. The lock
check is run in full by every whole sign-off run (``runs/signoff.rst``).

Release 1.1
-----------

CI now also runs the ECO's configuration on the patched RTL (lock, design,
bench, coverage and mutants, with the seven handshake runs of its extra
bench in coverage and mutants) and ``make eco-equiv``, which builds the ECO on
the routed layout through its repair, routing and gate and proves the ECO'd
netlist equal to the patched RTL. We ran ``.ci/run`` on a fresh clone of
commit e35d006 in ``/work``, beside the locked files, with ``env -i`` and an
empty ``HOME``, at a lower priority (``nice -n 10``) while the whole ``make
signoff`` of run S7 went on beside it. It passed in 1,348 s (22 min 28 s):
both configurations' function checks passed (mutants in 739 s and 883 s),
``lock`` compared the locked files and passed, the ECO's netlist was
equivalent to the patched RTL, and early sign-off and the floorplan check
passed. We did not time its steps one by one this time, and did not repeat it
on an idle machine.

Release 1.2
-----------

The ECO's configuration left with the fold of release 1.1, so CI runs the
design's own configuration alone again: lock, design, bench (twelve runs),
coverage (with the six extra-bench runs) and mutants on the RTL, beside the
flow through detailed routing and its gate, then early sign-off, the
equivalence proof and the floorplan check. We ran ``.ci/run`` on a fresh clone
of commit d53830e in ``/work``, beside the locked files, with ``env -i`` and an
empty ``HOME``, while the whole ``make signoff`` of run S9 went on beside it.
It passed in 890 s (14 min 50 s): ``lock`` compared the locked files and
passed, the mutants took 756 s, the last netlist was equivalent to the RTL, and
the floorplan check passed 84 of 84. We did not time its steps one by one, and
did not repeat it on an idle machine.

Release 1.3
-----------

CI now takes both macros side by side, each through its own checks:
``make ci`` runs ``ci-menkar_teq`` and ``ci-menkar_teq_one_lane``, and each
runs lock, design, bench, coverage and mutants on its RTL (``-j 3``), its
flow through detailed routing and the gate at eight threads, early sign-off
on its placed design, the equivalence proof of its final netlist, its
floorplan check and ``make powerup`` (every bench run from random power-up
states on seeds 1 and 2). ``.ci/run`` calls ``make -j 6 ci``.

We ran ``.ci/run`` on a fresh clone of commit 953c823 in ``/work``, beside
the locked files, with the machine's environment and ``HOME`` set to an empty
``mktemp -d`` folder, at a lower priority (``nice 10``) while the whole
``make signoff`` of run S10 and a one-lane layout build went on beside it. It
passed in 1,875 s (31 min 15 s): ``lock`` passed for both configurations,
the power-up runs passed 42 of 42 and 40 of 40, both final netlists were
equivalent to their RTL, early sign-off and the floorplan checks (84 of 84
each) passed, and the mutants, which set the time, passed in 1,849 s and
1,437 s. On that loaded machine the run took over the 30 minutes that CI is
allowed.

We ran it again on a fresh clone of commit 663c478 the same way, with nothing
else running and at normal priority. It passed in 824 s (13 min 44 s): lock
passed for both configurations, bench 16 of 16 and coverage 3 of 3 for each,
the power-up runs 42 of 42 and 40 of 40, both flows through their gates, both
final netlists equivalent to their RTL, early sign-off and both floorplan
checks (84 of 84 each). The mutants set the time again, 516 s at one lane and
813 s at two lanes. When commit 3e716df landed, the
machine's own CI run of ``.ci/run`` on it, with the same ``ci.mk`` and
``.ci/run``, reported a pass in 394 s. We did not see that run's log.

A first try with ``env -i`` and only ``PATH`` and ``HOME`` set failed at once:
synthesis found no ``PDK_ROOT``, and the power-up check found no cell models.
The machine's CI keeps its environment, so that try says nothing about CI.

Release 1.4
-----------

``ci.mk`` and ``.ci/run`` are release 1.3's. Both macros' flows now place the
spare islands and the revision ties, so CI takes both macros with their spares
through detailed routing and the gate, early sign-off on the placed designs
(the spare gates' case analysis in), the equivalence proofs of both final
netlists, which cover the revision bits, the floorplan checks with the island
count, the spare islands' contents and their reach, and the power-up runs.

We ran ``.ci/run`` on a fresh clone of commit b43ed32 in ``/work``, beside the
locked files, with ``HOME`` set to an empty ``mktemp -d`` folder, at a lower
priority (``nice 10``) while the whole ``make signoff`` of runs S16 and S17
went on beside it. It passed in 1,124 s (18 min 44 s): lock passed for both
configurations, design 14 of 14, bench 16 of 16 and coverage 3 of 3 for each,
the mutants in 829 s at one lane and 1,092 s at two lanes, the power-up runs
44 of 44 at two lanes and 42 of 42 at one lane, both flows through their gates, both final netlists
equivalent to their RTL, early sign-off, and both floorplan checks 87 of 87
(96 and 54 islands by the tile rule). We did not repeat it on an idle
machine.

What CI leaves to ``make signoff``, which runs it on every release:

* the whole sign-off of each macro, with the goals, power, IR drop, DRC, LVS,
  gate-level simulation and the comparison with the RTL;
* the scan shift through every chain with the spare flops in it (``make
  check-scan``) and the clock insertion with the spare gates
  (``make check-insertion``);
* the base fingerprint compare (``make fingerprint-check``), which needs the
  GDS that CI does not build;
* the views and their checks, the pin match across abutted copies, the
  current density, the abstract route, the four-state reset and the model's
  cases.

The spares' census and power (``make spare-census``, ``make spare-power``)
and the checks' planted faults (``make test-checks``) run in neither.

Release 1.5
-----------

``ci-flow`` now runs ``make gds``, which at release 1.5 builds each macro's
release 1.4 base from its commit (``git archive`` of 7371455 and the base's
own make), compares the rebuilt base with the committed base fingerprint,
runs the metal-only change on it and merges its GDS. So CI takes both macros
through the base's detailed routing and gate, the fingerprint compare and the
change; early sign-off and the floorplan check read the base's placed design,
which the change leaves as it is; the equivalence proof compares the changed
netlist with release 1.5's RTL from both resets (``runs/metal_eco.rst``).

We ran ``.ci/run`` on a fresh clone of commit 3bab40b in ``/work``, beside the
locked files, with ``HOME`` set to an empty ``mktemp -d`` folder, at the
lowest priority (``nice 19``) while the whole ``make signoff`` of runs S22 and
S23 went on beside it. It passed in 1,518 s (25 min 18 s): lock passed for both
configurations, design 14 of 14, bench 16 of 16 and coverage 3 of 3 for each,
the mutants in 720 s at one lane and 1,032 s at two lanes, the power-up runs
46 of 46 at two lanes and 44 of 44 at one lane, both rebuilt bases matched
their fingerprints (24 of 24), both changed netlists were equivalent to their
RTL, and early sign-off and both floorplan checks (87 of 87) passed. On the
loaded machine it stayed inside 30 minutes. The run on an idle machine is
in the next section.

What CI leaves to ``make signoff`` at release 1.5 is the list of release 1.4
above, less the base fingerprint compare, which CI now runs on the rebuilt
base, and with the timing of the change's new paths (``make metal-paths``),
the fingerprint compare of the changed layout and sign-off's ``[frozen]``
check.

Release 1.5 on an idle machine
------------------------------

We ran ``.ci/run`` again on a fresh clone of commit 50ef690 in ``/work``,
beside the locked files, with ``HOME`` set to an empty ``mktemp -d`` folder,
at normal priority and with nothing else running. It passed in 1,018 s
(16 min 58 s), inside the 30 minutes that CI is allowed:

=========================================== ============ ==============
Step, its end from the start of the run     one lane (s) two lanes (s)
=========================================== ============ ==============
power-up runs (44 of 44, 46 of 46)          40           43
base rebuilt, fingerprint 24 of 24          252          642
floorplan check 87 of 87                    295          708
early sign-off (``sdc`` 23 of 23)           383          829
equivalence of the changed netlist          530          1,018
mutants (2 of 2)                            640          911
=========================================== ============ ==============

Bench (16 of 16) and coverage (3 of 3) had ended at both sizes 150 s after
the start. Lock passed for both configurations (2 of 2 items) and design 14 of 14. The
two-lane chain of base flow, metal-only change and equivalence proof sets the
time; the mutants, which set it at release 1.3, end earlier.

From commit d58460f CI also runs ``make flag-edge`` and ``make
test-flag-edge`` for each macro: the unit bench of the high-water flag at a
snapshot's edge and its bad input, 2 s each. A fresh clone of d58460f, run
the same way with nothing else running, passed in 891 s (14 min 51 s). Both
macros printed ``FLAG EDGE PASS`` for the RTL and ``FLAG EDGE FAIL`` for the
bad input, and every other step passed as at 50ef690.

Release 1.6 on an idle machine
------------------------------

At release 1.6 CI builds each macro's layout from the RTL, as release 1.4's
did, and runs ``make test-repair-cases`` besides the steps above. We ran
``.ci/run`` on a fresh clone of commit 7e7a163 in ``/work`` the same way, with
an empty ``HOME`` and nothing else running. It passed in 541 s (9 min 1 s):

=========================================== ============ ==============
Step, its end from the start of the run     one lane (s) two lanes (s)
=========================================== ============ ==============
repair cases on release 1.5's RTL (4 of 4)  10           29
power-up runs (52 of 52, 54 of 54)          24           30
bench (16 of 16)                            61           80
floorplan check 87 of 87                    122          302
early sign-off (``sdc`` 23 of 23)           167          379
equivalence of the final netlist            186          345
mutants (2 of 2)                            352          541
=========================================== ============ ==============

Both macros printed ``FLAG EDGE PASS`` for the RTL and the two expected
failures for the bad input. The two-lane mutants set the time now that no
base is rebuilt from an older commit.
