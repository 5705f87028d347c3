Top first placement
===================

Run 005 placed the top at full size for the first time: the whole
synthesized netlist, the eight tiles as macros from their first placed views
(106.92 x 53.46 um) and the ten register files, on the snake floorplan that
``flow/top/floorplan.tcl`` derives from the tile's outline. It missed by
25 ps at SS, on the two reset inputs only. Run 006 fixed that, on the tile's
second outline (114.48 x 57.24 um).

Scan enable
-----------

Both failing paths ran from a reset pin into its synchronizer's set pin::

    3.99    3.99 ^ ring_rst_n (in)
   19.87   23.86 ^ input654/Y (BUFx3_ASAP7_75t_L)
   22.62   46.48 ^ u_ring_reset_sync/_5_/Y (OR2x6_ASAP7_75t_L)   slew 5599
 -869.33   21.67   library recovery time
                  -24.89   slack (VIOLATED)

The OR gate's other input is ``scan_en``, whose net reached 5,776 SE pins
from one buffer with a slew of 447 ns. The constraints hold ``scan_en`` by
case analysis, and both ``buffer_ports`` and ``repair_design`` pass over a
net under case analysis, so it was never buffered. The placement stage now
lifts the case analysis for ``repair_design`` alone. Lifting it for the whole
stage crashed the timing-driven placer's own repair on the port buffer
(RSZ-2008), so the port buffer is inserted by hand and the case analysis is
restored before timing repair and the checks.

The tiles' ``scan_en`` pin carries the same fault from inside the tile: its
Liberty gives the pin 4,154 fF, and the eight top buffers that drive it
leave 3.9 ns edges. That is the tile flow's to mend.

Congestion
----------

The routability mode of global placement reported 35 to 41% of its bins
overflowed in every iteration and never improved. A global route of run 005
found no overflow at 14.7% use (M4 21%, M7 1.5%): the placer's estimate
counts the tiles' blocked layers M1 to M6 as demand. Run 006 places without
that mode, which also saves four routability iterations.

Clock-to-output of the macros
-----------------------------

Before the clock tree, ``core_clk`` is one net of 4,311 pins with a 28 ns
edge at the tiles' clock pins, and the tiles' Liberty arcs then give
``obj_valid`` an arrival of -1,448 ps (``report_dcalc`` on the same arc
gives 151 ps). Paths out of the tiles and the register files therefore read
optimistic until the tree is built. Timed from the tile pins with the
model's 160 ps clock-to-output as an input delay, the worst path to the
packer had 402 ps of slack in run 006.

Result
------

==========================  ==================  ==================
figure                      run 005             run 006
==========================  ==================  ==================
tile outline (um)           106.92 x 53.46      114.48 x 57.24
die (um)                    356.76 x 254.83     379.44 x 271.03
top cells / area (um2)      21,395 / 3,503      21,721 / 3,567
SS setup WNS / TNS          -24.9 / -49.5 ps    +58.3 / 0 ps
FF hold WNS (ideal clock)   -7.1 ps             -6.3 ps
global route overflow       0                   not run
==========================  ==================  ==================

After the fix the worst path was a trigger-object output, from the packer's
output register through an inverter (SDFH has only QN) and two buffers to
``tob_data[27]``, +58 ps. Hold is repaired after the clock tree; the -6 ps
are register-file data inputs at FF.
