Top unit fences
===============

In run 006 the placer put the output packer in the middle of the spine,
where its 272 object inputs from the eight tiles pull it, and its trigger-
object registers drove the east pins over a long wire (an inverter with
126 ps edges and two buffers, +58 ps, the worst path). The ring side of the configuration ring spread along the north edge
of the spine. Run 007 places both where the floorplan puts them, with fences
made in ``flow/top/floorplan.tcl``: the packer in the 45 um at the spine's
east end under the keep-out, beside the ``tob`` pins, and every ``ring_clk``
register between T7 and the keep-out, under the ring pins.

Getting the fences through the tools
------------------------------------

Four faults came up in turn, each fixed in the scripts:

* The placer's inclusive regions diverged at once::

      [INFO GPL-0023] Placement target density:      -0.1500
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  Fences did the same. Each region counted the keep-out's placement
  blockage, 8,352 um2, as its own fixed area. The placement stage now lifts
  that blockage for global placement and restores it before legalization;
  the keep-out has no rows, so no cell lands there meanwhile. The fences are
  exclusive.
* The ring fence first filled the whole gap between T7 and the keep-out,
  and the core reset synchronizer, drawn to ``core_rst_n`` beside the
  keep-out, found no row within reach (DPL-0036). The fence now stops 8 um
  short of the keep-out, under the ring pins only.
* ``check_placement`` stopped on a range error (``vector::_M_range_check``)
  in the database with fences. The fences are dissolved after the last
  legalization; the later stages need none.
* Port buffers joined no fence, so those of the ``tob`` pins were placed
  west of the packer fence, away from their pins, and the output paths fell
  to +16 ps. They now join the fence of their unit.

Scan ports in functional mode
-----------------------------

The specification gives the scan ports no functional budget. A false path
leaves the chain ends unconstrained in ``check_setup``, which the flow and
sign-off both hold to, and the early sign-off check refused a zero external
delay (``max above 0``). Budgets taken
from the stream ports (400 ps out) met at placement but missed by 53 ps on
``scan_out[16]`` with global-route parasitics, since a chain ends in the
spine, 150 um or more from the south edge. The constraints now give each scan pin a
nominal 100 ps in functional mode, and ``signoff/egcf_top.toml`` lists that
budget.

Result
------

==========================  ==================  ==================
figure                      run 006             run 007
==========================  ==================  ==================
top cells / area (um2)      21,721 / 3,567      21,719 / 3,541
taps                        4,296               4,296
SS setup WNS / TNS          +58.3 / 0 ps        +97.9 / 0 ps
SS setup WNS, routed RC     not run             +72.2 ps
FF hold WNS (ideal clock)   -6.3 ps             -6.8 ps
global route overflow       not run             0 (14.3% of tracks)
==========================  ==================  ==================

Run 007's report::

    stage: cells 21737, area 58304.4 um2, taps 4296 (125.3 um2)
    stage: core 101346.6 um2, utilization 57.7%
    stage: slow: setup WNS 97.9 ps, TNS 0.0 ps, hold WNS 20.3 ps
    stage: fast: setup WNS 332.8 ps, TNS 0.0 ps, hold WNS -6.8 ps

The cell count and utilization in these lines include the 18 macros. The
closest paths are now inside the read sequencer (the crossing number,
``check_number``, broadcast to all ten freshness checks) and the crossing
timer, +72 to +78 ps with global-route parasitics. Run 007 was rebuilt from
an empty build folder with the same figures.

The four chains (1,864, 1,864, 1,864 and 176 flops) were traced in the
placed database from ``scan_in`` to ``scan_out`` through buffers, every
SDFH once; the enable reaches all 5,768 SE pins; no cell and no supply shape
below M8 lies in the keep-out. ``signoff run --early`` passed lock,
placement (taps), constrained, exceptions and sdc, with a design file and a
typical tile view that exist only in the build folder, since the project has
neither yet.

Not checked: the clock tree, hold repair, routing, extracted timing and the
drop. Paths out of the tiles and register files read optimistic before the
tree (run 005), and the tile views come from the placed tile with an ideal
clock, so the boundary figures are estimates. The eight top buffers on the
tiles' ``scan_en`` pins still show 3.9 ns edges, from the tile's view. The
picture ``egcf_top_placed.png`` shows run 007: tiles (blue outlines),
register files (green), flops (orange), other cells (grey), pins (magenta)
and the keep-out (red).
