make signoff from a clean checkout: the release build
=====================================================

Run 028 is ``make signoff THREADS=8`` in a fresh clone of commit edf3737
with an empty ``build/``, started at 07:37 UTC and run through in one
invocation. Commit edf3737 carries the ECO's repair rounds and the tiles'
setup uncertainty in the ECO (run 026's record). Run 027, started at
07:31 UTC on commit 0c947bf, was stopped six minutes into its tile build when
the uncertainty fault was found, and has no verdict.

==================  =======  ========  ======================================================
step                verdict  seconds   last line
==================  =======  ========  ======================================================
tile-build          PASS     1,632     views: max_transition 80 on 325 of 326 data inputs
tile-signoff        PASS     435       SIGNOFF PASS egcf_tile: 28 passed
top-build           PASS     4,164     gds: wrote build/egcf_top/final/egcf_top.gds
top-signoff         PASS     1,566     SIGNOFF PASS egcf_top: 30 passed
top-handoff         PASS     183       check: hand-off views agree
tile-utilization    PASS     1         utilization PASS: egcf_tile
tile-floorplan      PASS     4         check_floorplan PASS: egcf_tile
top-floorplan       PASS     29        check_floorplan PASS: egcf_top
four-state          PASS     6
tile-scan-shift     PASS     33        2 chains, 0 wrong bits
top-scan-shift      PASS     544       20 chains, 0 wrong bits
flat-timing         PASS     175       Verdict: PASS
tile-vt-mix         PASS     1         vt_mix PASS: egcf_tile
top-vt-mix          PASS     7         vt_mix PASS: egcf_top
core-vt-mix         PASS     61        vt_core PASS: core
==================  =======  ========  ======================================================

``make signoff`` printed ``signoff-all: 2 h 27 min elapsed, 0 step(s) did
not pass`` and SIGNOFF-ALL PASS.

The tile
--------

The tile's netlist, DEF and SS and FF models have the same MD5 sums as run
019's (the tile of runs 025 and 026): the tile repeats exactly from a clean
checkout, and its figures are run 019's.

The top
-------

The top's stages took 23 s (synthesis), 2.3 min (placement), 2 min (tree),
23 min (route), 27 min (ECO), 1.4 min (swap), 7 min (Vt), 3.5 min (finish)
and 2 min (GDS). The route came out different from run 024's (the ECO's
first repair changed 413 instances here, 392 there).

====================================  ==============================================
step                                  result
====================================  ==============================================
global route, after three rounds      setup -22.4 ps, hold +1.4 ps; 0 violations after
                                      detailed route
ECO, extracted route                  setup +18.1 ps at SS, hold -30.1 ps at FF
                                      (14 ps at the tiles)
ECO, first repair                     71 slew buffers, 190 hold buffers, no setup miss;
                                      full reroute, 0 violations
ECO, round 1 before                   setup +10.5 ps, hold -6.3 ps, 1 pin over its slew limit
ECO, round 1                          6 slew buffers, 1 repeater (``wire17163/A``), 46 hold
                                      buffers; 154 nets routed again, 0 violations
ECO, round 2 before                   setup +10.5 ps, hold +1.8 ps, 0 slew pins: not needed
swap                                  nothing to do (setup +10.5 ps, hold +5.0 ps)
Vt                                    4,148 swaps to RVT; setup +5.7 ps at SS, hold +5.0 ps
                                      at FF; RVT 97.74%
====================================  ==============================================

Sign-off of the top (``runs/egcf_top_signoff.txt``): setup +5.7 ps at SS,
hold +5.0 ps at FF (func and shift), static drop 1.17% on VDD and 1.40% on
VSS, DRC pass on 219 of 1,092 windows (0 judged violations), electrical
13 of 13, 28,404 cells, 125.93 mW, die 106,382 um2, 0 router violations.

Flat timing (``runs/egcf_top_flat_timing_028.txt``): setup +5.1 ps at SS
(tile to tile), hold +2.3 ps at FF (top to tile), no violating endpoint in
either mode. Run 025 had +0.3 ps of flat hold at FF.

Vt mix of the whole core: core cells 95.71% RVT, 4.29% LVT, no SLVT; typical
leakage of the core's cells 104.38 -> 40.89 uW, 1,329.9 uW with the ten
register files' 128.9 uW each from their abstract Liberty.

Release and record runs
-----------------------

On this clone's databases, after ``make signoff`` (each with its own
``--out``):

============================================================  ==========================================
run                                                           verdict
============================================================  ==========================================
``signoff run signoff/egcf_tile.toml --release -j 4``         SIGNOFF PASS egcf_tile: 28 passed
``signoff run signoff/egcf_top.toml --release -j 6``          SIGNOFF PASS egcf_top: 30 passed (release)
``signoff run signoff/egcf_top.toml --record -j 6``           SIGNOFF PASS egcf_top: 29 passed; 16
                                                              figures written to ``runs/signoff.csv``
hand-off self-test (``scripts/check_handoff.tcl``,            passes the clean copy, fails each of the
``SELF_TEST=1``) on the hand-off views                        seven doctored copies
============================================================  ==========================================

The tile's figures in ``runs/signoff.csv`` stay those of run 019, whose
tile this is.

The top's DRC group ran twice more on this database,
``signoff run signoff/egcf_top.toml --only drc --seed 2`` and ``--seed 3``
(``-j 4`` each, own ``--out``): PASS, 3 of 3 items, 219 of 1,092 windows
each (2,054 and 2,039 s), 0 judged violations. ``scripts/drc_windows.py``
reads the place of each window from its clip (the median edges of the
clip's layer boxes, since shapes that touch a window are kept whole) and
lists all three draws in ``runs/egcf_top_drc_windows_028.txt``: 657
windows at about 389 distinct places (centres on a 5 um grid). Run on a
folder without window clips, the script stops with an error.

After these runs, ``make top-handoff-self-test`` was started in the clone
with ``THREADS=4`` by mistake. The tile's stage keys include the thread
count, so it rebuilt the tile's placement database (10:12 to 10:16 UTC) and
was stopped as its tree stage began. No final database, view, GDS, SPEF or
netlist of the run was touched (their dates are the run's), and the
self-test above was then run directly on the views. The clone's tile
placement database is therefore no longer run 028's.
