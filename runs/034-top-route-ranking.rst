Top route: incremental global routes in the repair rounds
=========================================================

Run 029 made the top's route stage repeat by giving the repair rounds' global
routes ``-critical_nets_percentage 0``, and setup at global route fell from
about -20 to -28.1 ps. Run 034 looked for a way to let the router rank its
critical nets again on current slacks, and checked whether the route stage
and the timing ECO repeat. Every run read release 1.1's databases from run
031, copied into a build folder of its own: the clock-tree database (MD5
1140c8af, the same file as run 025's, which run 029 used), the routed top
(MD5 095bf65d) and the tile views. Every run had 4 threads, and at most two
ran at a time.

Cause
-----

Probe runs of the stage up to round 1's global route (4 threads) gave the
same repaired netlist every time (the same list of cells, places and net
pins), and these round 1 guides:

=============================================================  =========================================
before round 1's global route                                  guides
=============================================================  =========================================
nothing (default ranking), two runs                            3cfcd034, 9c329a13
every net's guides cleared in the database                     3cfcd034
``estimate_parasitics -placement`` and a timing update         3cfcd034
``pin_access`` again                                           cd287106
``-critical_nets_percentage 0``, log to a file                 e832af20
``-critical_nets_percentage 0``, log through ``tee``           c95b8a40
repair inside ``-start_incremental`` and ``-end_incremental``  8fecf214 (four runs, one through ``tee``)
=============================================================  =========================================

The first two are run 029's runs A and B. While it routes, the router
estimates its own parasitics from a route that misses the repair's pins, so
an estimate made beforehand changes nothing:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 3/50
   [WARNING EST-0026] Missing route to pin place12324/Y in net net12319.
   [WARNING EST-0026] Missing route to pin place12266/A in net net12262.

Every full global route with the default ranking logged 1,000 of these
(the logger's limit), and the incremental route none. The full route without
ranking logs none either, but it is not a function of the database: the same
probe gave two sets of guides when its log went to a file under
``/usr/bin/time`` and when it went through ``tee``. The stage showed the
same (below): run 029 and this run, each started from the shell, gave one
top, and run 031 and a ``make top-route`` here gave another, from the same
database and script. The first global route of the stage and the ECO's
reroute are each the first global route of their session, and both
repeated in every run.

Change
------

Commit 3f125b8: ``flow/top/route.tcl`` opens an incremental global route
before each round's repair and closes it after the legalisation, so only the
nets that the round changed are routed again (1,540 and 27 nets) and every
other net keeps the guide its repair was timed on. The router keeps its
default ranking. In these runs the incremental routes met no overflow, so
no congestion iteration ran and the ranking was never used. A later commit
changed only the script's comment.

Runs
----

====  =========================================  ===================================
run   script                                     launch
====  =========================================  ===================================
N1    3f125b8 ``route.tcl``, guides written       openroad directly, beside N2
N2    as N1                                      openroad directly, beside N1
N3    3f125b8 ``route.tcl`` as committed         ``make top-route TOP_ROUTE_THREADS=4``
O1    124107a ``route.tcl``, guides written      openroad directly
O2    124107a ``route.tcl`` as committed         ``make top-route`` in a checkout of 124107a
E1    124107a ``eco.tcl``, guides written        openroad directly on run 031's route, beside E2
E2    as E1                                      as E1
E3    as E1                                      openroad directly on N1's route
====  =========================================  ===================================

"Guides written" means ``write_guides`` after each global route and nothing
else. DEFs were written from each final database in a session of their own;
``write_def`` writes no date line, and a SPEF is compared without its
``*DATE`` line. Setup and hold after detailed route are read on a fresh
extraction with the constraints alone.

What repeated
-------------

N1 and N2 agree in every file: the guides of the first global route
(5dc8678a, run 029's), of round 1 (8fecf214) and of round 2 (30513093),
the SPEF of the last round, both worst-path reports, the stage reports and
the routed DEF (2e8dd167). N3 ran the committed script through make and
wrote no guides of its own, and it gave the same SPEF, reports and DEF, and
the same guides written from its database (30513093). The launch that
changed the old setting's route did not change this one.

E1 and E2 agree in the guides of the full reroute (a749308d) and of the
final database (21c926c7), the SPEF of both rounds, the reports and the
final DEF (827ad648). They also equal run 031's ECO (8 threads, through
make): the same SPEFs and DEF.

What did not repeat
-------------------

The old setting. O1 gave run 029's round 2 guides (dc6f9d15) and routed
DEF (c49d6944) and O2 gave run 031's guides (335067e3) and DEF (ca11fd04).
The thread count made no difference (O1 and run 029 at 4 and 8 threads, O2
and run 031 at 4 and 8).

Figures
-------

Route stage on the same clock-tree database, 4 threads:

=======================================  ===================  ===================  ==================
figure                                   O1, full routes      O2 (= run 031)       N1 to N3,
                                         without ranking                           incremental
=======================================  ===================  ===================  ==================
round 2 starts at (setup)                -40.8 ps             -41.1 ps             -32.2 ps
round 3 starts at (setup)                -23.4 ps             -17.5 ps             +12.1 ps
setup at global route, SS (TNS)          -28.1 ps (-131.5)    -24.3 ps (-73.6)     +5.1 ps (0.0)
hold at global route, FF                 +3.9 ps              +3.8 ps              +4.3 ps
overflow                                 0                    0                    0
cells                                    27,932               27,936               27,847
detailed-route violations                0                    0                    0
wire length, vias                        522,782 um, 286,412  522,764 um, 285,868  523,560 um, 285,027
setup after detailed route, SS           +5.6 ps              +7.9 ps              -16.0 ps (TNS -30.4)
hold after detailed route, SS and FF     -8.1, -20.2 ps       -9.8, -19.6 ps       -4.0, -16.8 ps
detailed route                           19.6 min             20.4 min             22.2, 22.2, 20.6 min
stage                                    31.5 min             32.6 min             34.3, 34.4, 32.0 min
=======================================  ===================  ===================  ==================

O2's figures after detailed route were read on run 031's routed database,
which has the same DEF. The worst path after detailed routing of N1 is the
row bus into tile 3 (``u_sequencer/stream[3].launched[30]`` to
``tile[3].u_tile``, -16.0 ps).
Times depend on what ran beside each run (N1 and N2 beside each other, N3
and O1 beside an ECO).

Timing ECO, 4 threads:

==============================================  ========================  ===============
figure                                          E1, E2 (run 031's route)  E3 (N1's route)
==============================================  ========================  ===============
setup at SS after the first repair and reroute  -4.4 ps                   -57.6 ps
hold then, with the ECO's 14 ps at the tiles    -3.4 ps                   -5.4 ps
pins over their slew limit then                 0                         6
repair rounds (nets routed again)               1 (73)                    2 (84, 13)
setup at SS after the ECO, extracted            +10.9 ps                  +12.0 ps
hold at FF after the ECO, extracted             +5.1 ps                   +5.1 ps
detailed-route violations                       0                         0
stage                                           42.1, 41.9 min            53.7 min
==============================================  ========================  ===============

The setting kept is the incremental one. It repeated in every run and
launch, while the old setting gave two different tops from one database.
It gains 33 ps of setup at global route and keeps hold, and its detailed
route took 20.6 to 22.2 min against 19.6 and 20.4 min. Setup after detailed
routing came out 21.6 ps lower than O1's, but the ECO took E3 to +12.0 ps
against +10.9 ps from run 031's route, in one more round.

Not checked
-----------

- No run of the new setting at the flow's 8 threads
  (``TOP_ROUTE_THREADS``), or on another database.
- The swap, Vt and finish stages and sign-off were not run on N1's route or
  E3's database.
- Why the old full reroute depends on the launch was not found. It lies
  inside the router, like the ranking's fault in run 029.
- The ECO's full reroute keeps the default ranking, as before. It repeated
  here, but it read no slacks from an earlier route, since it is the first
  global route of its session.
