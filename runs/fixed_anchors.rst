Port registers and capture flops held in place
==============================================

The anchoring step packs the port registers next to their pins and the memory
capture flops beside their DOUT pins before global placement. Until this run
they were released after global placement, before ``repair_design``. A check
of the routed design of the final ``first_route`` run measured them against
their pins (Manhattan distance from the cell's centre to the pin):

===================================== =========== ============
Figure                                Released    Held fixed
===================================== =========== ============
Port registers, farthest from pin     56.5 um     37.4 um
Capture flops, farthest from halo     35.1 um     9.6 um
===================================== =========== ============

Cause and fix
-------------

Buffering at the ports and the later legalisations pushed some released
port registers past the 50 um of the plan. The flops now stay fixed from the
anchoring step to the end of the flow. The RTL was the same as in the final
``first_route`` run (97,763 cells, 13,303 registers).

======================================= =========== ============
Figure                                  Released    Held fixed
======================================= =========== ============
Placed WNS, slow corner                 0.29 ns     -0.15 ns
Placed TNS                              0           -0.69 ns
WNS after the tree and repair           0.40 ns     0.54 ns
Routed WNS, flow's extraction           0.39 ns     0.47 ns
Global-route overflow (tracks, edges)   256, 148    239, 142
Router violations                       0           0
Sign-off setup slack                    0.346 ns    0.374 ns
Sign-off hold slack                     0.015 ns    0.019 ns
Memory lead over the registers' mean    0.29-0.45   0.30-0.50
======================================= =========== ============

Sign-off ran ``--only slack,electrical,clocks,crossings`` and passed all four
groups. The placed slack is slightly worse with the flops fixed, since the
placer can no longer trade their position against their logic, and repair
after the tree more than makes up for it. The distance check was a script of
the session, not yet the project's floorplan check.
