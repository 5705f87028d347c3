Top tree below the middle level: the A5/A6 mends signed off
=============================================================

Run 039 laid out the crossing timer's leave rule (design review A5) and the
ring's loaded captures (A6) with main's flow. The tile passed sign-off, and
the top's third build failed only ``clocks``: the port skew at
``u_sequencer/stream[0].launched[5]``, a scan chain's first flop, was
65.6 ps against 44.55 ps. Its leaf and two others stand in the channel north
of the south level, and their regional buffer stood in the spine, so the
wire between them went round tile T5 (about 130 um, routed down the core's west
margin on M5, with no repeater that the legalizer could keep on it), and
the clock-path slew reached 175.3 ps.

Change
------

Commit 273f699 changes the top's tree stage (``flow/top/cts.tcl``) and
nothing else. The middle level has no rows, so a tree cell stands only
above it (the spine) or below it. Leaves below the middle level now get
regional buffers of their own there, hung on the registers' root, and
every clock wire to a load on the other side of the middle level runs
through the gap beside or between its tiles that makes the path shortest:
along y to the band's edge, along the edge to the gap, across the band, and
along the far edge to the load. Repeaters stand at both ends of the 63.3 um
crossing and evenly along the legs. The stage found the band from 76.32 to
134.64 um and the gaps at x = 3.54, 128.64, 257.28 and 382.36 um. The three
leaves below the middle level got one regional buffer (at 35.2, 73.4 um),
fed from the root at (192.2, 173.1 um) by four repeaters, through the gap
at x = 128.64 um; the pin buffer's chain to the south tiles' group buffer
now crosses at x = 257.28 um by the same rule.

The build
---------

Build 4 is the top of run 039's build 3 (same placement, commit 23370f7
up to the placement stage) with the new tree stage, in the same
development build folder, with the tile of run 039.

=========================================  ==================  ==================
Figure                                     build 3 (run 039)   build 4
=========================================  ==================  ==================
regions' mean arrival at the tree stage,   324.8 ps before     342.0 ps before
latest region, SS/FF mean                  balancing           balancing
new region's registers, SS / FF            (none)              452.5 / 296.9 ps
registers' mean at the tree stage, SS/FF   453.3 / 290.6 ps    453.6 / 289.9 ps
delay buffers, repeaters                   68, 71              95, 71
setup at global route, before repair       -119.7 ps           -90.7 ps
setup / hold after the ECO stage (stage)   +9.3 / +5.0 ps      +3.2 / +5.1 ps
final stage, setup SS / hold FF            +5.8 / +5.0 ps      +3.2 / +2.2 ps
cells, final stage                         27,749              27,724
=========================================  ==================  ==================

The ECO stage's first repair left -34.9 ps at SS, on
``stream[3].launched[42]`` to tile T3's ``row_lo_data[42]`` through a
chain of BUFx2 repair buffers on a long wire; its two repair rounds routed
97 and 10 nets again and ended at +3.2 ps.

Sign-off
--------

``make signoff THREADS=8`` on commit 273f699, in the development build
folder, ran every step (summary in ``build/signoff_all/summary.txt``, not
kept): ``SIGNOFF-ALL PASS``, 0 steps failed, 2 h 57 min (the top's rebuild
from its tree stage included, see below). The tile's sign-off passed again (28 passed:
setup +5.1 ps, hold +7.6 ps, static drop 0.41% VDD and 0.39% VSS, power
4.3117 mW), and the top's sign-off gave ``SIGNOFF PASS egcf_top: 30
passed`` (excerpt in ``runs/egcf_top_signoff_040.txt``):

========================  ===================================================
Figure                    Top, build 4
========================  ===================================================
setup, SS                 +3.2 ps, ``stream[3].launched[46]`` to tile T3's
                          ``row_lo_data[46]``
hold, FF                  +2.2 ps, a path to a scan input in ``stream[9]``
                          (``launched[58]/QN`` to ``launched[54]/SI``)
port skew                 20.3 ps SS, 23.0 ps TT, 24.6 ps FF (limit
                          44.55 ps), 0 of 452 port registers over
clock-pin slew, TT        34.0 ps (limit 60 ps)
static drop               VDD 1.194% (8.36 mV), VSS 1.3257% (9.28 mV),
                          limit 1.5%
DRC                       pass, 219 of 1,092 windows; router violations 0
power                     129.99 mW (clock 6.47 mW)
cells                     27,706 placed; 19,097 at synthesis
levels, record            pass (the tile's run of this invocation; record
                          against build 2's figures, within their bands)
========================  ===================================================

A second run beside it, ``signoff run signoff/egcf_top.toml -j 6 --record``
with its own output folder, gave ``SIGNOFF PASS egcf_top: 29 passed``
(``record`` not applicable with ``--record``) and wrote build 4's figures
into ``runs/signoff.csv``.

The own checks of that invocation, on the final databases:

====================  =======  ============================================
Check                 Verdict  Figure
====================  =======  ============================================
hand-off views        PASS     built and agree (``make top-handoff``)
utilization,          PASS     tile and top
floorplan
four-state            PASS
scan shift            PASS     tile 2 chains; top 20 chains, 1,994 cycles
flat timing           PASS     setup +5.1 ps at SS, hold +2.2 ps at FF,
                               0 violating endpoints; top registers
                               416.9 / 268.0 ps mean, tile T0's registers
                               441.8 / 303.2 ps
clock-path slew       PASS     top 64.3 ps at ``clock_macro_tap3_8/A`` (SS),
                               tile 67.1 ps, limit 89 ps, 0 pins over
Vt mix                PASS     top 97.50% RVT, 1.16% LVT, 1.34% SLVT; the
                               core's report (tile and top) passes
clock report          PASS     tile and top; the top's in
                               ``runs/egcf_top_clock_report_040.txt``
====================  =======  ============================================

The top's clock report: registers' mean arrival 416.9 ps at SS and
268.0 ps at FF, tile registers 448.7 / 299.1 ps, 453 clock-tree cells of
``core_clk`` (95 delay buffers), 1,347 hold-repair cells (1,431 in run
038), clock power 6.467 mW, and the units add to sign-off's 129.989 mW.

The routed picture of build 4 is ``runs/egcf_top_routed_040.png``.

Not done
--------

``make signoff`` ran in the development build folder, where the tile and
the top's stages up to placement came from run 039; it was not run in a
clean checkout. The hold slack at FF, +2.2 ps, is 2.8 ps below build 3's
+5.0 ps; flat timing gives the same +2.2 ps. Release 1.2's
clock-tree targets remain unmet, as the README lists.

How it was run
--------------

``make top-gds THREADS=8`` built the top from its tree stage, and ``signoff
run signoff/egcf_top.toml --only clocks`` passed on it: port skew 24.6 ps,
clock-pin slew 34.0 ps. A comment line of ``flow/top/cts.tcl`` was reworded
after that build had read the script, so ``make signoff THREADS=8``, started
next on commit 273f699 with the specification's edit not yet committed (it
became d785b34 during the run), found the tree stage's key changed and
built the top again from its tree stage. That rebuild repeated the first one's
stage figures line for line (global route, detailed route, ECO rounds);
the figures above and below are the rebuild's.
