CI on a clean checkout
======================

``.ci/run`` installs what the checks use and runs ``make -j 2 ci``: the
sign-off checks on the RTL (lock, design, bench, coverage and mutants) beside
the full-size flow through detailed routing and its gate, then early sign-off
on the placed design, the equivalence proof of the last netlist and the
floorplan check. Coverage joined the sign-off checks once the RTL was frozen.

We ran it on a fresh clone of commit e1d41cd in ``/var/cache``, with an empty
``HOME`` (a new ``mktemp -d`` folder) and no ``build`` folder, and put a time
stamp on every line of its output. It passed in 784 s (13 min 4 s). The
machine has 15 cores, and other runs went on at the same time (the views
checks at four threads among them), so the figures are from a loaded
machine.

======================================= ========== ======================
Step                                    Time (s)   Result
======================================= ========== ======================
package install (``apt-get``)           9          done
sign-off ``lock``                       0          N/A (1)
sign-off ``design``                     3          14 of 14
sign-off ``bench``                      35         15 of 15
sign-off ``coverage``                   38         3 of 3
sign-off ``mutants``                    666        2 of 2 (29 of 30, 18 of 20)
synthesis                               48         done
floorplan, scan swap, power grid        6          done
placement                               139        done
clock tree and its repair               42         done
global and detailed routing             157        done
ECO stage on extracted wires            82         done
flow gate                               24         passed
early sign-off on the placed design     184        passed
equivalence of the last netlist         107        equivalent
floorplan check                         14         84 of 84
======================================= ========== ======================

The sign-off checks on the RTL ran in parallel with the flow (``-j 6`` inside
them), so the total is set by the mutants, which took 11 min 6 s. The flow to
its gate took 8 min 18 s. The routed database of this clone was byte for byte
the one built in the working tree from the same commit (``5_route.odb`` and
``5_eco.odb``).

(1) The clone was not beside the project's usual checkout, so sign-off found
no locked files to compare and reported ``lock`` as not applicable. The lock
check is run in full by every whole sign-off run (``runs/signoff.rst``).
