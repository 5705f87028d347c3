Top ECO: repair rounds after the reroute, and the tiles' setup uncertainty
=========================================================================

Run 026 is ``make signoff THREADS=8`` in a fresh clone with an empty
``build/``, started at 06:44 UTC on commit b8707b8. It was stopped at 07:39
UTC during the top's routing stage, once the two ECO faults below had been
found and fixed, so it has no verdict for the top.

==================  =======  ========  ======================================================
step                verdict  seconds   last line
==================  =======  ========  ======================================================
tile-build          PASS     1,650     views: max_transition 80 on 325 of 326 data inputs
tile-signoff        PASS     443       SIGNOFF PASS egcf_tile: 28 passed
top-build           stopped            in its routing stage
==================  =======  ========  ======================================================

The tile's netlist, DEF and SS model from this clean checkout have the same
MD5 sums as those of run 025's build folder (the tile of run 019): the tile
repeats exactly from a clean checkout.

Why run 024's top did not sign off
----------------------------------

Both faults were read on run 024's databases (``make signoff`` in a fresh
clone at 870124e; see its record).

1. The full reroute. The ECO repairs on extracted parasitics, then routes
   every signal net again. Run 024's ECO database, extracted again, reads
   hold -4.9 ps (with the ECO's 14 ps hold uncertainty at the tiles' clock
   pins; -0.2 ps at FF with the constraints' 8 ps) and four ``scan_en`` pins
   over their 320 ps limit (350, 350, 345 and 322 ps at SS). Two are loads
   of BUFx2 drivers; two are loads of a BUFx12f at the far end of a
   120 um wire. The resizer's slew repair chooses its buffering on its own
   wire estimate, which reads those nets as within the limit, so it left
   all four.

2. The tiles' setup uncertainty in the ECO's session. The ECO set 14 ps of
   hold uncertainty on the tiles' clock pins. A pin's own uncertainty
   replaces the clock's at both checks, so the setup check into the tiles
   had no uncertainty at all in that session. The path from
   ``u_sequencer/stream[3].launched[30]`` to
   ``tile[3].u_tile/row_lo_data[30]`` read +5.0 ps in the ECO's session and
   -22.0 ps with the constraints alone, 27 ps apart (the constraints' setup
   uncertainty). Read at placement estimates on the same database, that
   pin's slack is 467.8 ps with the constraints alone, 494.8 ps with the
   hold figure alone on the pins and 467.8 ps with both figures set.

Fixes
-----

- Commit 0c947bf: ``flow/top/eco_round.tcl``. After the reroute the ECO
  extracts the new routes and, while setup at SS, hold at either corner or a
  slew limit misses, runs up to two repair rounds: slew repair (20% in hand),
  the driver of a pin still over its limit moved to the next stronger size
  that brings the pin under it on the extracted wire, a BUFx6f halfway along
  a wire that no driver size carries, setup repair (3 ps aim), hold repair
  (5 ps). Its cells are legalised among locked cells; only the nets whose
  pins changed lose their wires, and incremental global and detailed
  routing route them again.
- Commit edf3737: the ECO sets the constraints' setup uncertainty (27 ps,
  read from the constraints file) on the tiles' clock pins beside the 14 ps
  for hold.

Trials on run 024's databases
-----------------------------

A round alone, on run 024's ECO database (commit 0c947bf's procedures, 6
threads, outside the build; its setup figure still without the pins' setup
uncertainty):

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
setup WNS at SS (ps)                5.0         9.1
hold WNS, 14 ps at the tiles (ps)   -4.9        +3.9
pins over their slew limit          4           0
nets routed again                               126
detailed-route violations                       0
time of the round                               594 s
==================================  ==========  ==========

The first trial of the round had no repeater step and left the two pins of
the 120 um wire at 350 and 322 ps; the driver sizes mended the other two.

The whole ECO stage of commit edf3737 on run 024's routed database (6
threads, outside the build, 26 minutes):

============================================  ==========================
step                                          result
============================================  ==========================
extracted route, before repair                setup +11.2 ps, hold -29.7 ps
first repair                                  70 slew buffers, 99 hold buffers, no setup miss
full reroute                                  0 violations; setup -22.0 ps, hold -4.9 ps, 4 slew pins
round 1                                       2 Vt swaps (setup), 11 slew buffers, 2 drivers
                                              upsized, 2 repeaters, 21 hold buffers; 130 nets
                                              routed again, 0 violations
after round 1                                 setup +10.6 ps at SS, hold +3.9 ps (FF, with 14 ps
                                              at the tiles), 0 slew pins; round 2 not needed
============================================  ==========================

The full reroute gave exactly the figures of run 024's own ECO (-22.0 ps,
-4.9 ps, the same four pins), so the reroute repeats on the same input; the
top's variance from run to run comes from the routing stage before it.
That trial database then went through the stages of commit 00b51ab
(``make top-gds`` in a copy of run 024's build folder, the ECO stage's key
brought up to date and the trial's ECO database put in its place): the swap
stage found nothing to do (setup +10.6 ps, hold +3.9 ps, no slew pin), the
Vt stage recovered leakage down to +5.6 ps of setup at SS, and
``signoff run signoff/egcf_top.toml -j 4`` on the result printed SIGNOFF
PASS egcf_top: 30 passed (setup +5.6 ps at SS, hold +3.9 ps at FF, static
drop 1.40%, 28,369 cells, 0 router violations). This is run 024's route
taken to sign-off by the new ECO; it is not a build from a clean checkout.
Run 028 (``make signoff`` from a clean checkout at edf3737) is.
