Release 1.2: the tile's clock tree
===================================

Release 1.1's tile tree had four RVT stages below the pin (root, clock gate or
branch buffer, regional BUFx24, leaf BUFx12 of 24 flops). Sign-off's mean
register arrival was 249.6 ps at SS and 134.3 ps at FF (run 033). This run
rebuilt the tile three times in a development build folder (``build/``, not a
clean checkout) with new trees, and tried the tree alone on the placed tile
many more times. The RTL, floorplan and placement are release 1.1's.

Cause
-----

The tile is 117 x 58 um, so the wires are short, but each clock gate's flops
are spread over the whole tile, and the clock nets' wire capacitance sets most
of each stage's delay. Tried at placement with the same tree, the clock cells'
flavour was worth 55 ps (RVT to LVT) and another 50 ps (LVT to SLVT), and the
clock nets' capacitance 79 ps (``estimate_parasitics`` with and without clock
wire capacitance). BUFx24 is slow for its loads here: its own delay is about
twice that of BUFx12 up to 50 fF.

Tree
----

``flow/tile/cts.tcl`` now builds three stages of SLVT cells: the root, a
clock gate (ICGx8DC for 250 flops and more, else ICGx5) or a branch buffer,
and a BUFx16f leaf of up to 28 flops. The gates stand in one cluster on the
pin's vertical, four fifths of the way up from the core's centre, near the
root, and each gate's net carries the long wires. A gate of more than four
leaves drives them through BUFx16f regional buffers (one for four leaves) and
moves a third of the way towards them. The branch buffer's flops, which hold
the port registers, are clocked 14 ps ahead of the mean.

Tree alone on the placed tile, SS, BUFx2 at the pin, 5% OCV, placement
parasitics (a probe script, not kept):

=================================================  ==========  ==============
Tree                                               Mean, ps    Regions, ps
=================================================  ==========  ==============
release 1.1 (four RVT stages)                      290.2       253 to 328
three LVT stages, gates by their leaves            235.1       189 to 265
three SLVT stages, gates by their leaves           200.1       165 to 225
the same, gates and root in one cluster            183.9       151 to 205
the cluster near the pin, leaves of 32 flops       162.1       132 to 175
build 3's tree                                     166.2       153 to 182
=================================================  ==========  ==============

Builds
------

Each build ran ``make THREADS=8 tile-views tile-gds`` and
``signoff run signoff/egcf_tile.toml -j 4``. Build 1 (commit 9915026) had
BUFx12 leaves of 40 flops and the gates in the cluster. Sign-off found 26
flops over its 60 ps clock-pin slew at TT (80.6 ps) and our check 54 pins
over 89 ps at SS, all on the long gate nets. Build 2 added the regional
buffers (gates halfway out) and BUFx16f leaves of 28; nine clock-gate pins on
the root's net still read up to 94.3 ps at SS. Build 3 (commit ec9dd41) moved
the gates a third of the way out and the root to the centre of its loads.

=====================================  ===========  ===========  ===========
Figure (sign-off unless noted)         Release 1.1  Build 2      Build 3
=====================================  ===========  ===========  ===========
register mean arrival, SS / FF         249.6/134.3  149.4/102.5  146.0/94.1
setup / hold WNS, ps                   +3.1 / +6.3  +5.0 / +8.1  +5.1 / +7.6
views' ``.clock``, SS / FF (ideal pin)  207.9/118.6  132.2/94.8   124.0/84.6
inputs' setup at an 80 ps edge (views)  -6.8         +5.7         +12.2
hold-repair cells (clock report)       324          47           4
clock-path slew, worst at SS (check)   76.7         94.3         53.0 (FF)
clock tree cells                       251          253          253
clock power, mW                        0.822        1.124        1.114
power, mW                              4.061        4.329        4.312
leakage, mW                            0.005        0.025        0.025
routed cells                           26,188       not read     not read
=====================================  ===========  ===========  ===========

Build 3 passes every sign-off check but ``record``, which fails on power
(4.3117 mW against the recorded 4.0614 mW, 2% allowed). ``make
tile-clock-slew`` passes at every corner and mode, and ``make
tile-clock-report`` adds the units to sign-off's total.

What failed
-----------

The clock power rose by a third. The clock report puts 0.606 mW of the tree's
1.114 mW in its cells' internal power (release 1.1: 0.366) and 0.487 mW in
switching (0.456). An SLVT BUFx16f takes 4.63 fJ a cycle at TT against 2.53
fJ for the RVT BUFx12 it replaced, and 233 of them are leaves or regional
buffers. Leakage rose from 5 to 25 uW. So the tree meets the insertion
target and the hold-cell target and misses both power targets, and the
tile's sign-off fails ``record``. This is the first attempt at the power
targets.

The same tree built in each flavour on the placed tile, with OpenSTA's
report_power at TT on placement parasitics and a default activity (a probe
script, not kept; its clock group reads 36% over release 1.1's tree, as
sign-off's does):

=============================  ==============  ======================
Tree                           Mean, SS (ps)   Clock group (relative)
=============================  ==============  ======================
release 1.1                    290.2           1.00
build 3's tree in RVT          246.8           1.13
build 3's tree in LVT          194.5           1.19
build 3's tree in SLVT         165.9           1.36
SLVT, leaves LVT BUFx12f       169.3           1.14
SLVT, leaves and regional      173.5           1.07
buffers LVT BUFx12f
SLVT, leaves RVT BUFx12 of 24  184.3           1.13
=============================  ==============  ======================

The clock group's switching part alone (0.62 of release 1.1's whole group
in these units) is above release 1.1's: BUFx12f and BUFx16f leaves have
twice the input capacitance of BUFx12, about 250 fF more on the gates' and
regional buffers' nets.

Even in RVT the new tree draws more than release 1.1's: its leaves are
BUFx16f and its gates' nets run from the cluster out to their regional
buffers, so both the cells' internal power and the clock wire grow. The
insertion and the clock power pull this tree in opposite directions, and the
next attempt has to take power into the tree's design: smaller leaf cells
(BUFx12f in LVT takes 2.86 fJ a cycle at a delay close to the SLVT
BUFx16f's), fewer leaves, and regional buffers by their leaves, keeping SLVT
for the few cells above them.

Not checked: the routed cell count, the utilization and the Vt mix of these
builds, and the tile inside the top (flat timing).
