Release 1.2: the top's clock tree
==================================

Release 1.1's top registers sat 524.8 ps after ``core_clk``'s port at SS
(sign-off, run 033), behind a pin buffer, the registers' root, five trunks,
branch buffers of fanout one, regional buffers and BUFx12 leaves, all RVT,
with 100 BUFx2 delay buffers. This run built the top of release 1.2 (RTL of
``rtl/``, no patch stage) once, in a development build folder (``build/``,
not a clean checkout, commit 74f0f52), on build 3's tile of run 037, after
trying the tree stage alone on release 1.0's placed top (run 031's
database) with the tile views of run 037's builds.

Tree
----

``flow/top/cts.tcl`` keeps the pin buffer, the root and the trunks. The
branch buffers of fanout one are gone: the gates drive their leaves and the
free flops' regional buffers hang on the trunks. Every tree cell is SLVT,
leaves are BUFx16f for up to 28 flops, and gates of 250 flops and more are
ICGx8DC. The upper tree gets a repeater every 60 um, since the root's net
read 165 ps of slew at SS with 140 um (run 036). The regions are balanced
on the mean of SS and FF, because balanced at SS alone the far regions of
the gearboxes came about 30 ps late at FF, where input hold is judged.

Trials of the tree stage (placement parasitics, SS):

=====================================================  ========  ==========  ============
Trial                                                  Mean, ps  Slew over   Hold buffers
                                                                 89 ps       at the stage
=====================================================  ========  ==========  ============
repeaters every 140 um, tile views of 125/72 ps        439.3     13 pins     828
repeaters every 80 um                                  412.0     1           1,074
repeaters every 60 um                                  443.8     0           1,098
input registers clocked 30 ps early                    441.1     6           1,429
build 2's views, no tile lag                           506.3     0           1,002
build 2's views, 40 ps tile lag                        481.0     0           940
=====================================================  ========  ==========  ============

The input registers' trial hung the registers behind the data inputs on
leaves of their own, one stage higher, and held them 30 ps ahead of the mean.
Their inputs then met hold, but the paths from them to the next registers
did not, and hold repair grew by half, so the trial was dropped. Without the
tiles' 40 ps lag the taps set the registers' mean 21 ps later and the stage
started 27 ps further from setup (-41.3 against -14.2 ps before its repair),
so the lag stays.

Build
-----

``make THREADS=8 top-gds`` (about 75 minutes), then ``signoff run
signoff/egcf_top.toml -j 6``, ``make top-clock-report``, ``make
top-clock-slew``, ``scripts/flat_timing.sh`` and ``make top-handoff``.
The report is ``runs/egcf_top_clock_report_038.txt`` (release 1.1:
``runs/egcf_top_clock_report_1v1.txt``).

=========================================  =============  =============
Figure (sign-off unless noted)             Release 1.1    This build
=========================================  =============  =============
register mean arrival, SS / FF             524.8 / 314.8  436.5 / 284.4
tiles' registers (pin and ``.clock``), SS  582.0          451.3
register mean at the tree stage, SS        600            456.4
(placement)
setup at global route                      -24.3 ps       -27.0 ps
setup after the ECO's reroute              -4.4 ps        -73.1 ps
(extracted, before its rounds)
setup after the ECO's rounds               +10.9 ps       -10.6 ps
setup / hold WNS                           +8.2 / +5.1    +3.2 / +5.0
flat timing, setup SS / hold FF            +5.1 / +4.3    +5.1 / +5.0
hold-repair cells: tree, shift, route,     980, 24, 65,   906, 73, 254,
ECO (clock report)                         285: 1,354     198: 1,431
clock tree cells                           470            464
clock-path slew, worst at SS (check)       164.9 ps       81.7 ps
clock power, mW                            4.370          6.310
power, mW                                  125.9          129.8
static drop, VDD / VSS                     1.17% / 1.40%  not read /
                                                          1.62%
routed cells                               28,297         28,362
=========================================  =============  =============

Sign-off gave 27 passes and fails ``ir`` (VSS drops 1.62% at
``clock_macro_tap3_7`` by the register files, over the top's 1.5%),
``levels`` (the tile's sign-off fails ``record``) and ``record`` (power,
and 1,432 excepted endpoints against 1,428). DRC passed on its 219
windows. The clock-slew check passes at every corner and mode, flat timing
passes, and the hand-off views were built and agree.

What failed
-----------

Setup after the ECO fell well short: the ECO's full reroute moved setup from
-16.0 ps on the extracted route to -73.1 ps, and two repair rounds and the
swap stage brought it back to +3.2 ps, against release 1.1's +8.2 ps. The
reroute repeats on one database (run 034), but it throws away the route that
the route stage repaired: on release 1.1's tree, run 034's new route lost
57.6 ps to it as well. This build used the route stage before run 034's
change. Hold repair took 1,431 cells against
1,354, and most of them serve the inputs that count from the mean arrival
and the paths into the tiles behind the 40 ps lag, which the shorter tree
does not change. The clock tree's power rose from 4.37 to 6.31 mW, all of it
in the SLVT cells' internal power (1.93 to 3.59 mW), and the tiles' from
32.5 to 34.5 mW, so the top draws 3.9 mW more. The VSS drop is new and sits
by the register files' taps. This is the first attempt at the hold-cell,
cell-count and power targets.

Not checked: the Vt mix and leakage before and after the Vt stage, the scan
shift simulation and the floorplan check of this build.
