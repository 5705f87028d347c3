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
started 27 ps further from setup, so the lag stays.

Build
-----

``make THREADS=8 top-gds`` (about 75 minutes), then the top's sign-off.

=====================================  ============  ============
Figure                                 Release 1.1   This build
=====================================  ============  ============
register mean arrival at the tree      600 ps        456.4 ps
stage, SS / FF (placement)             / 361         / 294.6
setup at global route                  -24.3 ps      -27.0 ps
setup after the ECO's reroute          -4.4 ps       -73.1 ps
(extracted, before its rounds)
setup after the ECO's rounds           +10.9 ps      -10.6 ps
setup after the swap stage             +8.2 ps       +3.2 ps
hold-repair cells: tree, shift,        980, 24,      906, 73,
route, ECO                             65, 285       254, 198
routed cells                           28,297        28,362
=====================================  ============  ============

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
does not change. This is the first attempt at the hold-cell and cell-count
targets.
