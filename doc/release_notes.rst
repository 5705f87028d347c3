==============================
RUACANA-EGCF release 1.1 notes
==============================

Release 1.1 fixes one fault of the configuration ring (design review A4)
and is built by the flow of commit 842911b. The fix came as a functional
ECO on the routed release 1.0 top, as for a block already handed to chip
integration: the tiles, the ports, the pins, the outline, the placement of
every release 1.0 cell but two removed gates, and the clock tree are
unchanged. These notes give
what changed and why, how the ECO was made, what was signed off, the figures
of the release build and every open item. *RUACANA-EGCF release 1.0 notes*
cover release 1.0.


What changed
============

In release 1.0 a ring request that opened just after a core reset ended,
before the ring side had seen that reset through its synchronizer, was
closed as refused by the ring side when the reset arrived there, while the
core, already out of reset, served it. Its late acknowledge kept the ring
side busy, and the shifts at the next one or two ring edges were dropped
although no request was open.

In release 1.1 the core serves no request after a core reset until the ring
side's copy of that reset has come back to ``core_clk`` through a third
``egcf_sync_bit`` (``u_reset_echo_sync``) and the request has been low since
the reset. A request that the ring side will refuse is then never served,
and the wait ends before the ring side can open its next request. The
change is one module, ``egcf_config_ring``, and is kept as
``eco/a4_ring_request.patch``. *RUACANA-EGCF interface*, sections Resets and
Where requests meet, give the behaviour for every order of the two resets
and a request.

The bench's ``release_requests`` run is now one of its regular runs. It
sweeps the request edge against the end of a core reset alone, a ring reset
alone and both together, at the minimum reset lengths and ring periods of
10, 12.3, 14.9 and 15.9 ns, with requests open across each reset. It checks
each outcome, that nothing is committed when the outcome says refused, and
every later shift. On the release 1.0 ring the whole sweep fails (102 of
1,061 requests with the error limit lifted).


The ECO
=======

The release 1.0 top is rebuilt by make from ``rtl/`` with the patch taken
back, through its threshold-voltage stage. ``make fix-patch`` synthesises
``rtl/`` with the release's settings and compares both netlists cone by cone
by simulation; ``make fix-eco`` patches the routed release 1.0 database
(*RUACANA-EGCF specification*, section Functional ECO of release 1.1).

In the release build (run 031) the patch held 4 cone ends, 12 gates and 3
new registers. A structural comparison would have flagged 95 cone ends (run
032),
since synthesis maps the changed module, and one gearbox, differently; the
simulation on 4,096 random patterns per cone start found only the fix.

=====================================  =============================================
Change                                 Release build (run 031)
=====================================  =============================================
Cone ends                              ``u_config/request_stale`` (changed),
                                       ``reset_unseen`` and the two stages of
                                       ``u_reset_echo_sync`` (new)
New flops                              3 SDFHx1 scan flops on the ring logic's
                                       clock leaf, on its core scan chain ahead of
                                       ``u_config/acknowledge``
Gates added / removed                  12 / 2 (``u_config/_3192_``,
                                       ``u_config/_3193_``)
Nets routed again after the patch      23, no routing violation
Timing after the patch                 setup +8.2 ps at SS, hold +4.9 ps (with the
                                       ECO's 14 ps at the tiles' clock pins), no
                                       repair round needed
Stage time                             10 min on 8 threads
=====================================  =============================================

The ``frozen`` check of the sign-off compares the patched top with the
release 1.0 database after its Vt stage: ports, pins, pin order, outline,
placement and clock tree unchanged; 15 cells added, 2 removed, none resized
or moved, and 33 nets rerouted. Equivalence compares the final netlist with
the synthesised release 1.1 RTL.


The release build
=================

The release build is run 031: ``make signoff THREADS=8`` in a fresh clone
of commit 842911b with an empty ``build/``, in one invocation
(2 h 33 min).

Every step passed (SIGNOFF-ALL PASS): the tile's build and sign-off, the
tile's netlist, DEF and views against release 1.0's MD5 sums, the release
1.0 top through its Vt stage, the patch with its finish and GDS, the
sign-off of the patched top, its hand-off views and their check,
utilization and floorplan of both levels, the four-state simulation, scan
shift through the tile's 2 chains and the top's 20 on the final netlists,
flat timing, and the Vt mix of each level and of the whole core.

==================================  ===================================================
Level                               Verdict
==================================  ===================================================
``egcf_tile``                       SIGNOFF PASS, 28 passed (run 031)
``egcf_top_1v1``                    SIGNOFF PASS, 31 passed, ``frozen`` and ``record``
                                    included (run 031)
``egcf_tile``, ``--release``        SIGNOFF PASS, 28 passed (run 031's databases)
``egcf_top_1v1``, ``--release``     SIGNOFF PASS, 31 passed (run 031's databases)
==================================  ===================================================

The tile is release 1.0's: its netlist, DEF, LEF, models and database have
release 1.0's MD5 sums, and its GDS differs only in the dates of its
records. The release 1.0 top of this build is not the one of run 028,
because the route stage now ranks no critical nets in its later global
routes so that it repeats (run 029); it was not signed off on its own, and
the patched top was.


Figures
=======

==============================================  ==========================  ================================
Target (the specification's)                    Limit                       Release 1.1 (run)
==============================================  ==========================  ================================
Core clock, setup at SS with OCV                891 ps                      tile +3.1 ps (019), top +8.2 ps,
                                                                            flat +5.1 ps (031)
Hold at FF and SS, both modes                   0 ps                        tile +6.3 ps SS, +6.6 ps FF (019);
                                                                            top +5.1 ps, flat +4.3 ps (031)
Latency, the same for every crossing            at most 100 cycles          76 cycles, spread 0
Frame interval                                  28 cycles                   28
Tile utilization                                58%                         57.08% (019)
Die area                                        6,870 / 107,400 um2         6,802 / 106,382 um2
Threshold-voltage mix                           SLVT <= 28%, RVT >= 30%     tile 95.4%, top 97.7% RVT,
                                                                            no SLVT
Static drop per rail                            0.5% tile, 1.5% top         0.36% (019); 1.17% VDD,
                                                                            1.40% VSS (031)
Slew, capacitance                               the cells' and models'      both levels pass
DRC, LVS, routing                               the kit's deck              both levels pass; top DRC on
                                                                            219 of 1,092 windows
Bench, coverage, mutants                        90% coverage                12 runs, 100% lines and
                                                                            branches, 29 of 30 and 19 of 20
==============================================  ==========================  ================================

The top has 28,297 cells and the tile 26,188 after routing. Power is
125.9 mW at the typical corner with the tiles at their own 4.06 mW, an
estimate. Typical leakage of the core's cells is 40.89 uW after the Vt
stages (104.38 uW before); with the ten register files' 128.9 uW each from
their abstract Liberty, 1,329.9 uW.


Hand-off
========

``make fix-handoff`` writes the release 1.1 top's GDS (with the tiles' GDS
merged in), LEF, SS, TT and FF Liberty, netlist, SPEF, SDC and the whole
core's threshold-voltage and leakage report, and checks them against each
other and against the final database (*RUACANA-EGCF integration notes*,
section Hand-off views). In run 031 they were built from the release 1.1 database and passed that check. The views are not committed.


Open items
==========

* Design review A1 and A2, limits of the crossing timer that the
  specification lists.
* A surviving mutant of the configuration ring (the commit after three
  confirming cycles inverted): not reached by any test and not proved
  equivalent (design review A3). No mutant fell in the changed logic; seven
  hand-made mutants of it each fail ``release_requests``.
* The release 1.0 top of a rebuild differs from run 028's, since the route
  stage changed (run 029); the patch then applies to that top. The route now
  repeats on one clock-tree database, but its setup at global route was
  8 ps worse on run 025's database (-28.1 against -19.9 ps), and whether
  that is the cost of the setting or a worse draw is not known. In run 031
  it read -24.3 ps, and the timing ECO left +10.9 ps before the Vt stage.
* The timing ECO's full reroute still uses the router's default ranking of
  critical nets; whether it repeats was not checked.
* Run 034, after this release, found that the route stage of this release
  repeats only when it is started the same way: on run 031's clock-tree
  database, ``make`` gave run 031's top and a direct start of the stage
  gave run 029's, so "repeats" above holds for one way of starting it. The
  timing ECO's full reroute repeated in that run.
* The ECO's rounds accept hold at or above 0 ps after their incremental
  route, with the ECO's 14 ps at the tiles' clock pins (run 031: +4.9 ps);
  sign-off read +5.1 ps.
* The patch's 15 cells keep the flavours synthesis gave them (6 LVT); no
  Vt recovery ran after the patch. The top's RVT share is 97.71%.
* The patch is found by simulating 4,096 random patterns per cone start; a
  difference that no pattern shows would be left to the equivalence check,
  which passed.
* The tiles' inputs need 6.8 ps more setup at an 80 ps edge than their
  730 ps budget gives (run 019); the tile models carry it, and flat timing
  reads the exact figure.
* ``scan_en`` at the tiles carries no 80 ps input limit, since no
  constraint depends on its edge; it keeps the cells' 320 ps.
* DRC is judged on a draw of windows: 219 of 1,092 per run. The other
  windows of run 031's top were not judged.
* The register files have only a typical timing model, read at SS and FF
  under a 10% derate, and no layout; power and the drop rest on estimates.
* The clock-tree stages' own shift-mode figures still come from the
  shift-hold override, which holds ``scan_en`` at the flops' SE pins; the Vt
  stage's check now holds it at the port, as sign-off does (run 030). The
  top's clock tree stage adds about 980 hold buffers; they were not
  analysed further.
* The interface says that ``ring_dout`` shows the outcome as a request
  closes. For a request that the core serves, the outcome is written when
  the acknowledge is seen, and shifts stay ignored until it falls; the
  bench allows that pause only after a core answer.
