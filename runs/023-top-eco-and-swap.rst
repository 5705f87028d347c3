Top closure: grid vias, the tiles' scan enable, ECO estimates and a swap stage
==============================================================================

Run 023 rebuilt the top on the tile of run 019, in a build folder of its own,
to close what run 021 left open: 19 DRC markers (V7.AUX.1), pins over their
slew limit, and flat hold at FF (-2.0 ps on two paths into tile 7). Its
routing stage is the one started with the scripts of commit e367776; its ECO
ran three times, and its last tail (swap, Vt, finish, GDS) ran on the scripts
of commit 543ca05.

Fixes before routing (commit e367776)
-------------------------------------

- ``flow/top/pdn.tcl`` removes every via from M7 to M8 that an M7 strap and
  an M8 strap do not both enclose. On run 023's grid it removed 7 ``VDD``
  vias, the ones on the 28 nm slivers where register-file M7 straps end
  inside an M8 strap.
- The tile models carry the 80 ps ``max_transition`` only on the 325 inputs
  that have a setup or hold constraint. ``scan_en``, which both modes hold by
  case analysis, keeps the cells' own 320 ps (specification, Timing budgets).
- The top's ECO repairs hold with 14 ps of uncertainty at the tiles' clock
  pins instead of 8, because the tile's FF model read 5.2 ps more hold than
  flat timing on run 021's worst path into tile 7.

The routing stage read -141.1, -40.1 and -13.0 ps of setup at the start of
its three rounds and -19.9 ps at its last global route, and detailed routing
left 0 violations.

The ECO, three times
--------------------

Run 021's sign-off had found two more slew misses on the top's own nets
besides the tiles' ``scan_en`` pins: ``place13475/A`` at 0.345 ns and the
SE pins of ``u_packer`` flops at 0.321 ns against 0.32 ns. The ECO's
``repair_design`` ran with no margin, and the case analysis on ``scan_en``
kept repair off that net.

=================================  ==================  ============  ====================
ECO                                slew nets, buffers  hold buffers  setup at SS after
                                                                     the ECO's reroute
=================================  ==================  ============  ====================
1: no slew margin (e367776)        7, 5                400           not read (stopped)
2: 20% margin (0bae06f)            123, 69             402           -42.4 ps
3: 20% margin, estimates on new    126, 74             174           -3.2 ps (1 path)
   nets, scan_en lifted (d45855d)
=================================  ==================  ============  ====================

The second ECO's worst path ran from ``u_sequencer/stream[3].launched[30]``
to ``tile[3].u_tile/row_lo_data[30]`` through ``wire19356``, a
``BUFx2_ASAP7_75t_L`` that the slew repair had put on a 40 fF wire (slew
266 ps). The ECO's log gave the cause: ``EST-0027 no estimated parasitics.
Using wire load models``. The SPEF covers the nets that existed when the
database was extracted, and every net that the repair made was timed with no
wire, so its setup and hold repairs saw neither that buffer's delay nor the
hold buffers' wires. The third ECO gives every net a placement estimate
first and reads the SPEF over it; on the routed database this read the same
worst slack with and without the estimates (+18.6 ps). It inserted 174 hold
buffers instead of 402, and its reroute left one path at -3.2 ps: the same
one, now through a ``BUFx12`` and a 33 fF wire.

The swap stage
--------------

``flow/top/setup_swap.tcl`` (``make top-swap``) runs between the ECO and the
Vt recovery. It moves RVT cells of every path under 3 ps at SS to the LVT
cell of the same layout, keeping the routes, and keeps a swap only where
every path through the cell and the drivers of its inputs keeps 5 ps of hold
(or what it had). On the third ECO's database it took setup from -3.2 to
+8.0 ps with 9 swaps, hold unchanged at 3.1 ps (commit 543ca05). After the Vt
recovery (4,147 cells to RVT) the final database read +7.2 ps at SS and
+3.1 ps hold at FF in the flow.

Sign-off of this database (log kept outside the repository) found two pins
over their slew limit, ``place13606/A`` at 0.334 ns and ``place11851/A`` at
0.322 ns, each the input of a ``BUFx2`` driven by another ``BUFx2`` over a
67 um wire of 28 fF. The flow's own timing of the final database read the
same 334.3 ps. Commit 870124e adds a second pass to the swap stage: the driver
of each pin over its limit moves to its LVT twin where hold allows, which
brought the two pins to 0.301 and 0.287 ns on the third ECO's database, with
no pin left over its limit. The tail of run 023 was then built again with it
(swap, Vt, finish, GDS: 11 swaps, the same +7.2 ps and +3.1 ps), and
``signoff run --only electrical,slack`` on that database passed both (13 of
13 and 39 of 39 items).

Sign-off of run 023
-------------------

``signoff run signoff/egcf_top.toml`` on the database before that second
pass: SIGNOFF FAIL, 27 passed, failed: electrical (the two pins above),
levels and record. ``drc`` passed on 219 of 1,092 windows: the V7.AUX.1
markers are gone. ``levels`` failed because no sign-off run of the tile had
judged the tile GDS in this build folder, and ``record`` because the power
figure then counts the tiles as nothing (93.4 mW against the recorded
125.9 mW; run 021 counted each tile with its own run's 4.061 mW). Both are
properties of the separate build folder; run 024 signs the tile off in the
same folder. Setup +7.2 ps at SS, hold +3.1 ps at FF, 28,351 cells.

Flat timing of run 023 passed (``runs/egcf_top_flat_timing_023.txt``): setup
+5.1 ps at SS, hold +0.3 ps at FF, no violating endpoint in either mode.
The hold into the tiles, -2.0 ps in run 021, is +0.3 ps.

The hand-off views of this database, with the new TT model and the core's
Vt report, built and passed their check ("check: hand-off views agree";
clock-to-output ordered SS > TT > FF on 87 outputs), and the check's self-test
failed every doctored copy, the two new cases included (a TT model copied
from SS, a Vt report without its PASS line).

Results
-------

=======================================  ==================  ==================
figure                                   run 021             run 023
=======================================  ==================  ==================
setup WNS SS (top's own sign-off)        +1.3 ps             +7.2 ps
hold WNS FF (top's own sign-off)         +3.2 ps             +3.1 ps
DRC markers (219 windows)                19 (V7.AUX.1)       0
pins over their slew limit, SS           4                   2, then 0 (870124e)
flat setup WNS, SS                       +1.5 ps             +5.1 ps
flat hold WNS, FF                        -2.0 ps (2)         +0.3 ps (0)
cells, final                             28,218              28,351
=======================================  ==================  ==================
