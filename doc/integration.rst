==============================
RUACANA-EGCF integration notes
==============================

``egcf_top`` is placed in the chip as one hard macro. It contains the eight
``egcf_tile`` blocks, the ten register files and the top's own logic, and it
leaves its northeast corner free for the chip's PLL. The block runs on
``core_clk`` at 891 ps and ``ring_clk`` at 10 ns, takes one supply pair
(``VDD``, ``VSS``) on its M9 straps, and has all 496 signal pins on its
edges. The ports are specified in *RUACANA-EGCF interface*, and the design
behind them in *RUACANA-EGCF specification*.


Release 1.1
===========

Release 1.1 fixes the configuration ring (design review A4) by a functional
ECO on the routed release 1.0 top. Ports, pins, pin order, outline, placement
and the clock tree are release 1.0's, which the sign-off's ``frozen`` check
holds, and the tiles are unchanged. Three flops and twelve gates were added
beside the ring logic and two gates removed, so the netlist, the parasitics,
the GDS and the timing models change and must all be replaced. What a ring
request does around a core reset is given in *RUACANA-EGCF interface*,
sections Resets and Where requests meet.


Main after release 1.1
======================

Main adds three RTL mends (design review A5, A6 and A7). The crossing
timer leaves its phase and locks again when six or more streams, counted as
its lock rule counts them, start with one of them outside the tolerance,
and a capture that a ring reset cuts before the ring is loaded clears no
sticky flag. *RUACANA-EGCF interface*, sections Crossing timer and
Configuration ring, give the rules. Main's layout is a new one, with the
clock trees of release 1.2. Run 041 signed it off at both levels in a
development build folder, not from a clean checkout, and it is not a
release (the README gives its status). Its ports, pins, outline and
keep-out are release 1.1's. The tile's registers sit 146.0 ps (SS) and
94.1 ps (FF) behind its clock pin, and the top's 415.3 ps and 266.9 ps
behind ``core_clk``'s pin (run 041, flat timing).

Hand-off views
==============

The views are not kept in the repository. Release 1.1's views are built at
its release commit, 124107a, where ``make fix-handoff`` builds the release
1.1 top (the release 1.0 top through its Vt stage, then the patch, finish
and GDS) and writes the files below to ``build/egcf_top_1v1/handoff/``. On
main, ``make top-handoff`` builds the views of the top in development in
``build/egcf_top/handoff/``. It checks them against each other and
against the database (ports, outline, keep-out, clock-to-output ordered
from SS through TT to FF, and the Vt report's verdict), and writes
``manifest.txt`` with the size and SHA-256 of every view only when that
check passes. The README gives the sign-off status of
the run that the views come from.

==========================================  ==============================================
File                                        Contents
==========================================  ==============================================
``egcf_top.gds``                            layout with the tiles and every standard cell
``egcf_top.lef``                            abstract with pins, supply pins, obstructions
``egcf_top_{ss,tt,ff}.lib``                 timing models, one corner each, no input driver
``egcf_top.v``                              netlist, tiles and register files as cells
``egcf_top.spef``                           extracted parasitics of the top
``egcf_top.sdc``                            functional constraints as the block reads them
``egcf_top_vt.rpt``                         threshold-voltage mix and typical leakage of the
                                            whole core, before and after the Vt stage
==========================================  ==============================================

The ten register files are empty cells named ``fakeregfile_64x64`` in the
GDS, because the kit has no layout for that macro. For a gate-level
simulation you also need the tile's netlist
(``build/egcf_tile/final/egcf_tile.v``) and the register-file model
``sim/fakeregfile_64x64.sv``.


Outline, keep-out and layers
============================

The outline follows from the tile. Three columns of 116.64 um tiles with two
12 um channels and a 6 um margin at each side give a width of
2 x 6 + 3 x 116.64 + 2 x 12 = 385.92 um, and the height is the width
divided by 1.4. The keep-out starts at three quarters of the width and two
thirds of the height, as the floorplan script computes it, and reaches the
northeast corner.

=============================  ===========================================
Item                           Value (um)
=============================  ===========================================
Outline                        385.92 x 275.66 (275.657 in the LEF)
Keep-out, lower left corner    x = 289.440, y = 183.771
Keep-out, size                 96.48 x 91.89
=============================  ===========================================

The keep-out holds no cell, no macro and no wire of the block on M1 to M7,
and the block's M7 straps stop at its edge. Only the block's ``VDD`` and
``VSS`` straps on M8 and M9 cross it. You place the PLL inside it as a fixed
instance, and its wires leave through the keep-out's north and east sides,
which lie on the outline. The wire from the PLL to ``core_clk`` therefore
leaves through the north edge and enters the pin from outside the outline,
1 to 6 um further west.

==========  =========================================  ======================
Layers      Use in the block                           Open to you
==========  =========================================  ======================
M1 to M7    signals, pins on M4 to M7                  inside the keep-out
M8          ``VDD`` and ``VSS`` straps                 no
M9          straps, which are the supply pins          bump connections only
==========  =========================================  ======================

The abstract obstructs every layer that the block occupies over the whole
outline, M1 to M7 and the implant layers except in the keep-out. Route
nothing across the block, and bring every signal to its pin at the edge.


Pins
====

Each group of ports is confined to one span of one edge. The pin placer
spreads a group over its span and over both layers of that edge, so take
each pin's exact position and layer from the LEF.

==========================  =====  ===========================  ====
Group                       Edge   Span (um)                    Pins
==========================  =====  ===========================  ====
Supercell input             west   y = 135.64 to 210.34         380
Trigger-object output       east   y = 135.64 to 182.77         66
Configuration ring          north  x = 252.28 to 282.44         7
Core clock and reset        north  x = 283.44 to 288.44         2
Scan                        south  x = 6.00 to 379.92           41
==========================  =====  ===========================  ====

=====================================  ======  ====  =====  ======  ===========================
Port                                   Width   Dir   Edge   Layers  Clock
=====================================  ======  ====  =====  ======  ===========================
``sc_data``                            360     in    west   M4, M6  ``core_clk``
``sc_valid``, ``sc_start``             10, 10  in    west   M4, M6  ``core_clk``
``tob_data``                           64      out   east   M4, M6  ``core_clk``
``tob_valid``, ``tob_frame``           1, 1    out   east   M4, M6  ``core_clk``
``core_clk``, ``ring_clk``             1, 1    in    north  M5, M7  clocks
``core_rst_n``, ``ring_rst_n``         1, 1    in    north  M5, M7  asynchronous
``ring_din``, ``ring_shift``           1, 1    in    north  M5, M7  ``ring_clk``
``ring_capture``, ``ring_update``      1, 1    in    north  M5, M7  ``ring_clk``
``ring_dout``                          1       out   north  M5, M7  ``ring_clk``
``scan_en``                            1       in    south  M5, M7  static, 0 in functional mode
``scan_in[18:0]``, ``scan_out[18:0]``  19, 19  both  south  M5, M7  ``core_clk``
``scan_in[19]``, ``scan_out[19]``      1, 1    both  south  M5, M7  ``ring_clk``
=====================================  ======  ====  =====  ======  ===========================


Clocks
======

``core_clk`` enters at the north edge just west of the keep-out, next to
the PLL. ``ring_clk`` enters with the ring ports and clocks only the ring
side of the configuration ring. The two clocks are asynchronous, and every
crossing between them lies inside the block.

The insertion delay from the ``core_clk`` pin to the block's registers is
large. The top's tree delivers each tile's clock pin ahead of the top's
registers by the tile's own insertion less 40 ps at SS (20 ps at FF), so
that the tiles' registers see the edge a little after the top's, which the
paths into the tiles need. The top's registers therefore sit nearly that
much further from the pin. Both Liberty models carry the insertion. Their ``core_clk``
pin has ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which
give the earliest and latest arrival at a register, and every setup, hold
and clock-to-output arc of a port is measured from the clock pin, so it
includes the insertion. You add no clock latency for the block. The clock
figures at the boundary are listed below. The arrivals come from the flat
timing of run 023, with the extracted parasitics of both levels.

===================================================  ==========================
Figure                                               Value
===================================================  ==========================
``core_clk`` period                                  891 ps (10 ns in shift)
``ring_clk`` period                                  10 ns
Setup / hold uncertainty                             27 / 8 ps
Tile insertion, clock pin to registers, SS / FF      250 / 134 ps (run 019)
Top's registers, mean arrival from the pin, SS / FF  524 / 315 ps (run 023)
Tiles' registers, mean arrival by tile, SS           560 to 611 ps (run 023)
===================================================  ==========================

The block's sign-off assumes a ``BUFx2_ASAP7_75t_R`` driving every input,
the clocks included, and 5 fF on every output. The models time any driver
and load that you give them, but the block's own slew and hold checks use
that driver and load.


Port budgets
============

The constraints give each interface a share of the period, counted from the
clock edge as it reaches the block's registers and not from the clock pin.
For each clock they name the register whose clock arrives nearest the mean
arrival at both corners, and the delays refer to its clock pin. Every port
register is clocked within 30 ps of that mean. The block's share is derived
in the specification, section Timing budgets. Delays are given as maximum /
minimum.

===========================================  =====  ============  ===========  ============
Ports                                        Mode   Clock         Input delay  Output delay
===========================================  =====  ============  ===========  ============
``sc_data``, ``sc_valid``, ``sc_start``      func   core_clk      360 / 0 ps
``tob_data``, ``tob_valid``, ``tob_frame``   func   core_clk                   400 / 0 ps
``ring_*`` but ``ring_clk``, ``ring_rst_n``  func   ring_clk      5 / 0 ns     5 / 0 ns
``scan_in``, ``scan_out``                    func   as the chain  100 / 0 ps   100 / 0 ps
every port                                   shift  both, 10 ns   5 / 0 ns     5 / 0 ns
===========================================  =====  ============  ===========  ============

The scan ports are idle in functional mode, and their 100 ps only keeps the
ends of the chains timed. The resets have no budget there, and their wire
inside the block is bounded to one ``core_clk`` period.

Because the budgets count from the block's internal edge, you should clock
the chip registers that exchange data with the block at about the block's
mean arrival. Your tree then delivers the macro's ``core_clk`` pin ahead of
those registers by the block's insertion, as the top does for its tiles. A
chip register clocked together with the macro pin loses the insertion from
its 400 ps on ``tob_*``, and on ``sc_*`` its data would change before the
block's input registers take the previous value, which takes hold buffers
worth most of the insertion on every input. ``ring_clk`` has a short tree,
so its insertion matters little against the 5 ns of the ring ports.


Resets
======

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block, so the release needs no timing from you. Both
clocks must run while either reset is asserted.

=======================================  =======================  =======================
                                         ``core_rst_n``           ``ring_rst_n``
=======================================  =======================  =======================
Minimum low time                         16 ``core_clk`` cycles   4 ``ring_clk`` cycles
First edge that acts on an input         edge 5 after the rise    edge 5 after the rise
Outputs while in reset                   ``tob_*`` zero           ``ring_dout`` zero
=======================================  =======================  =======================

The lengths are derived in the specification, section Resets. Hold
``core_rst_n`` low for 16 ``core_clk`` cycles and for at least one
``ring_clk`` period. Sixteen cycles cover ring periods up to 14.2 ns. The edge counts and what each
reset clears are given in *RUACANA-EGCF interface*, section Resets. In shift
mode ``scan_en`` holds both synchronizers out of reset, so the reset pins
have no effect while it is high.


Scan
====

The block has 20 scan chains of one clock each. Every flop is a scan flop
except the four asynchronous flops of the two reset synchronizers.

==============================  ==============  ===================================
Chains                          Clock           Flops
==============================  ==============  ===================================
2t and 2t + 1 (0 to 15)         ``core_clk``    tile t (t = 0 to 7)
16, 17, 18                      ``core_clk``    the top's ``core_clk`` flops
19                              ``ring_clk``    the ring side
==============================  ==============  ===================================

In functional mode you must hold ``scan_en`` at 0. The constraints set it to
0 by case analysis, so the timing models and the block's sign-off are valid
only then. For shift you set ``scan_en`` to 1 and run both clocks at 10 ns.
``scan_en`` then enables every clock gate and holds both resets inactive.
The scan flop has only an inverted output, so a chain inverts once per
flop. The ``scan_out`` pins toggle in functional mode, because the last flop
of each chain drives them.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch. Its
supply pins are the vertical M9 straps, 2.0 um wide, with ``VDD`` and
``VSS`` alternating 4 um apart, so each net repeats every 8 um. The straps
run nearly the full height of the outline.

The drop analysis feeds these straps from bumps on a 40 um pitch per rail
with 16 um pads, the first ``VDD`` bump at (20, 20) um and the first
``VSS`` bump at (40, 40) um. Each bump feeds the M9 straps of its net under
its pad. ``flow/top/bumps.tcl`` computes these feed points, and they stand
under ``[power]`` in ``signoff/egcf_top.toml``. Place your bumps on this
grid or a denser one, or else replace these sources by your bump positions
and repeat the block's drop analysis.

The static drop is limited to 2% per rail, which the specification (section
Power grid) shares out as 1.5% from the bumps to the tile pins and the top's
cells and 0.5% inside a tile. Every bump is an ideal source in that analysis,
so the drop in the bumps and the package is not part of the block's 2%. The
block's power is about 100 mW at the typical corner, an estimate, and the
analysis counts 1.8 mW for each of the ten register files.


What was not checked
====================

The following was not checked for the block's integration:

* Antennas on your wires to the pins. The block's antenna check covers the
  wires inside it, and the abstract carries no antenna data for its pins.
* DRC and LVS of the chip. The block's DRC and LVS run on its GDS alone with
  the kit's deck, so spacing and density across the outline and the PLL in
  the keep-out are not covered. The register files are empty cells in the
  GDS, and a chip-level DRC or LVS must treat them as black boxes too.
* Timing of the chip with the block. The models are compared with the
  block's database when they are written, but no flat timing of a chip
  around the block was made. They cover the functional mode only.
* Crosstalk, electromigration and dynamic drop, and the effect of the M8 and
  M9 straps and the bumps above the keep-out on the PLL.
* The register files' timing, which rests on the kit's typical-only model
  with a 10% derate at SS and FF. The block's figures that involve it are
  estimates, though no register file drives a port.
