Top placement on the routed tile's views
========================================

Run 011 repeats the top's synthesis, floorplan, power grid and placement
(run 007's scripts, unchanged) with the views written from the routed tile
of run 010, in place of those of the placed tile. The tile's models now
carry its clock tree, so a tile output leaves about 320 to 340 ps after the
clock pin at SS.

The top still uses ideal clocks, so the boundary paths are not yet timed
against the tile's 252 ps insertion. That needs the top's clock tree, which
must reach the tile pins about that much ahead of the top's own registers.

====================  ==================  ==================
figure                run 007             run 011
====================  ==================  ==================
tile views from       placed tile         routed tile
cells                 21,719              21,718
utilization           57.7%               57.6%
SS setup WNS / TNS    +97.9 / 0 ps        +92.9 / 0 ps
FF hold WNS           -6.8 ps             -11.1 ps
====================  ==================  ==================

The report::

    cells 21718, area 58300.9 um2, taps 4296 (125.3 um2)
    core 101346.6 um2, utilization 57.6%
    slow: setup WNS 92.9 ps, TNS 0.0 ps, hold WNS 20.2 ps
    fast: setup WNS 336.4 ps, TNS 0.0 ps, hold WNS -11.1 ps

Hold is repaired after the clock tree, which has not been built at the top.
