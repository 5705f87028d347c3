Crossing timer's leave rule and loaded captures: one layout of both levels
========================================================================

The crossing timer now leaves a phase that six or more streams have left
(design review A5), and only a capture that the ring side loads clears the
sticky flags (A6). The RTL of commit 603131e holds both mends, and the
bench's ``relock_majority`` and ``ring_reset_capture`` runs test them. Both
runs fail on the RTL before the mends (``crossing 8: frame at the old phase,
112 cycles after the majority moved``, ``ring_dout 0, expected 1 at ring bit
10``) and pass after them, at three and at four working points. With them
the bench still fits sign-off's twelve runs, since ``ties,freshness`` and
``alignment,late`` now share a run each. Sign-off's function group
(``--only lock,design,bench,coverage,mutants``) passes: 16 bench items, 100%
of lines and branches, 29 of 30 and 19 of 20 mutants caught, the same two
survivors as before, which ``make formal-mutants`` still proves equivalent
and checks to its bounded depth.

The change was laid out as a new layout of both levels with main's flow
(the three-stage SLVT trees of release 1.2 in development), not as an ECO on
release 1.1. The machine was new, so ``build/`` started empty and every
stage ran from committed files, in one development build folder (not a
clean checkout).

The tile
--------

The tile's RTL and flow are those of run 037's build 3, and its build
repeated that build's figures exactly: setup +5.1 ps, hold +7.6 ps, power
4.3117 mW, mean register arrival 146.0 ps at SS and 94.1 ps at FF, 4
hold-repair cells. ``signoff run signoff/egcf_tile.toml`` failed only
``record``, whose figures were still release 1.1's (power 4.0614 mW), so it
was run again with ``--record`` and gave ``SIGNOFF PASS egcf_tile: 27
passed``. The tile is tested through the top's bench, so its run was made a
third time once the RTL mends were in: ``SIGNOFF PASS egcf_tile: 28
passed``, its figures within 2% of those recorded. Utilization, floorplan, scan shift (2 chains), clock-path slew,
Vt mix and the clock report pass on it.

The top
-------

=========  ========  ===========================  ==============  ==========================================
Build      Commit    Tree stage                   Setup / hold,   Sign-off's failures
                                                  stage, SS / FF
=========  ========  ===========================  ==============  ==========================================
probe      56c8f64   run 038's (RTL before the    +3.1 / +5.1     ``ir``: VSS 1.6239% at
                     mends)                                       ``clock_macro_tap3_7``
1          787fc93   run 038's                    +5.2 / +5.3     ``ir``: VSS 1.5764% at
                                                                  ``clock_core_free_leaf_49``;
                                                                  ``clocks``: port skew 49.7 ps
2          84b4b46   tree cells moved off the     +5.6 / +3.5     ``ir``: VSS 1.5167% at
                     rows' ends (105 cells)                       ``clock_core_free_region_5``;
                                                                  ``clocks``: port skew 59.4 ps
3          23370f7   register files only, cells   +5.8 / +5.0     ``clocks``: port skew 65.6 ps
                     over them too; regions'
                     nets repeated
=========  ========  ===========================  ==============  ==========================================

The probe was the same flow on the RTL before the mends, run beside the
first build to read the static drop early. Its worst VSS node and the
nodes after it lie at the end of a row beside a register file: the rows
stop 2 um from the macro, and their M1 and M2 rails first meet an M5 VSS
strap about 3.5 um further on. Along the row of the worst node the drop
falls from 11.4 mV at the rail's end (x = 67.2 um) to 5.8 mV at the strap
(x = 71.7 um), while the register files' own pins read 8.6 to 9.3 mV. Every
node above 10.4 mV in the probe and in build 1 belongs to a clock-tree cell
at such a rail's end, or to a cell beside one (a tap at 38 uW, a trunk
buffer at 31 uW, against about 1.4 uW for a flop).

Build 2 moved every tree cell that ended within a strap pitch of a macro's
rows out of that reach (commit 84b4b46). It missed the cells that the tree
places over a register file, the taps at their clock pins among them, which
the legalizer then put at the rows' ends, so the drop fell only to 1.5167%.
It also moved cells beside the tiles, which lengthened the tree (register
mean at the tree stage 454.8 ps against 419.8 ps in build 1). Build 3's
tree stage moves the cells over the register files too and leaves the tiles
alone; at the stage it moved 113 cells.

The port-skew failure is at ``u_sequencer/stream[0].launched[5]``, the
first flop of a scan chain, whose ``SI`` follows ``scan_in``: 59.4 ps after
the mean at SS in build 2 (49.7 ps in build 1), against 44.55 ps. Its leaf
and two others hang on one regional buffer whose net reached 201 ps of
slew at them, against the 89 ps clock-path limit (``make
top-clock-slew``, build 2, every corner and mode). In build 3 the regions'
nets got the upper tree's 60 um repeaters (71 repeaters against 61), and the
flop came 65.6 ps after the mean all the same. The leaf stands in the channel
south of the middle level (x = 34.2, y = 72.9 um) and its region in the
spine (x = 50.2, y = 137.2 um), so the wire between them crosses the
middle-level tile T5. The repeater that the chain puts on that wire lands
over the tile, and the legalizer moves it back to the spine's edge, so the
wire across the tile is still unbuffered and detours round it. A leaf below
the middle level needs its wire planned through the channels between the
tiles, as the pin buffer's chains are; that is not done.

Build 2 in full
---------------

Sign-off of build 2 (``--record``, so ``runs/signoff.csv`` holds its
figures) gave 26 passes and failed ``clocks`` (the port skew above),
``ir`` and ``levels``: the tile's sign-off had been run before the RTL
mends, and the tile is tested through the top's bench, so ``levels`` needs
the tile's run again on the new RTL. Setup +5.6 ps, hold +5.3 ps, power
129.88 mW, 19,097 cells at synthesis. The own checks on it:

====================  =======  ============================================
Check                 Verdict  Figure
====================  =======  ============================================
hand-off views        PASS     built and agree (``make top-handoff``)
floorplan             PASS     the targets of the specification, new rules
                               included (pin layers, register-file pairs,
                               tile order)
scan shift            PASS     20 chains, 1,994 cycles
flat timing           PASS     setup +5.1 ps at SS, hold +5.3 ps at FF;
                               top registers 417.4 / 270.3 ps mean
clock-path slew       FAIL     201.1 ps at ``clock_core_free_leaf_0/A``,
                               3 pins over 89 ps in every corner and mode
Vt mix, top           PASS     97.41% RVT, 1.28% LVT, 1.32% SLVT
Vt mix, core          PASS     96.91% RVT; TT leakage 274.3 uW before the
                               Vt stage, 210.9 uW after (cells)
====================  =======  ============================================

Build 3
-------

Build 3's sign-off (``--record``) failed ``clocks`` (the port skew above,
65.6 ps at SS, 63.3 ps at TT, 63.2 ps at FF) and passed static drop: VSS
1.33%, 9.28 mV (sign-off's log). Its hand-off views were built and agree,
and the floorplan check, scan shift (20 chains), flat timing (setup +5.1 ps
at SS, hold +5.0 ps at FF, top registers 412.8 / 265.2 ps mean) and the Vt
mix pass on it. The clock-path slew check fails: 175.3 ps at
``clock_repeater46/A``, one of the new repeaters on that region's wire, 3
pins over 89 ps in every corner and mode. Its databases are the ones in the
build folder at the end of this run.

While build 3's own checks ran, a ``scripts/signoff_all.sh`` started with
``THREADS=4`` rebuilt the tile's place and tree stages, since the tile's
stage keys hold the thread count. It was stopped during the tile's route
stage, before any later database was written. The keys were written again
at ``THREADS=8``, the place and tree stages run again at 8 threads, and the
later stages' outputs touched in order. The tile's final database, GDS and
views, which the top and sign-off read, were not rewritten.

The top's placement script gained a retry after this build (commit
f0f7013): if legalizing stops, the drivers of the fences' port buffers
join their fences and the cells are legalized again. CI's top, placed on
views of the placed tile, needs it (DPL-0036 on the inverter ahead of
``ring_dout``'s buffer). The development top's place stage, run again with
the new script, gave the same netlist and the same place and orientation of
all 29,302 instances, so build 2 is what the committed flow gives up to its
tree stage. The build folder's keys were brought up to date after that
check and the stage databases touched in order, so ``make`` did not rebuild
them.

CI
--

``.ci/run`` in a fresh clone of f0f7013, as root with an empty HOME:
``ci: all steps passed`` in 15 min 13 s. It now builds the top through
placement on views of the placed tile and holds it to the floorplan targets
(keep-out, pin sides and layers, register-file pairs, tile order, chains,
routing layers), and runs the floorplan check's self-test on damaged copies
of both levels.

Not done
--------

The top of these mends is not signed off: every build failed sign-off.
Build 3's sign-off had not reached its verdict line when this record was
written (its ``drc``, ``levels`` and ``record`` checks were still to
report), and the core's Vt report and the clock report were not run on it.
``make signoff`` was not run as one command in this build folder, nor in a
clean checkout; its steps were run one by one as listed.
