Clock tree and power of release 1.1
===================================

Run 033 is the first run of the clock-tree and power report
(``scripts/clock_report.sh``, commit eab933d) on release 1.1: the final tile
and the final patched top of run 031, with the stage databases before them
and their sign-off runs (``signoff/egcf_tile_full`` and
``signoff/egcf_top_1v1_full``). The level folders under ``build/`` were
links to run 031's folders and were only read. The report was run with
``make tile-clock-report`` and ``make top-clock-report`` on 2 threads. The
raw reports are ``runs/egcf_tile_clock_report_1v1.txt`` and
``runs/egcf_top_clock_report_1v1.txt``.

Each report reads the level's final database in five OpenROAD sessions. The
first traces the clock networks from the clock ports, sorts every instance
into a unit and counts the hold-repair cells of each stage database with odb
alone. The other four time one mode at one corner each, with the committed
constraints and sign-off's own SPEF (``parasitics/SS.spef`` and
``FF.spef``). A Tcl summary then joins these with sign-off's
``report.json`` and ``power/instances.tsv``.

=====================  =========  ===========  ==============================
level                  whole run  odb session  each timing session
=====================  =========  ===========  ==============================
tile                   79 s       7 s          16 to 18 s
release 1.1 top        184 s      24 s         32 to 33 s
=====================  =========  ===========  ==============================

Clock arrival
-------------

Arrivals are in ps from the clock port, midway between the early and the
late arrival of the rising edge. At the top, a tile's registers count as the
arrival at its clock pin plus the tile's mean from its ``.clock`` view
(207.9 ps at SS, 118.6 ps at FF), so their minimum and maximum are over the
eight tiles. Shift mode gave the same figure as the functional mode in every
row, so only one mode is shown.

==============================  =====  ==========================  ==========================
pins                            count  SS mean (min to max)        FF mean (min to max)
==============================  =====  ==========================  ==========================
tile registers, own level       3,553  249.6 (211.2 to 276.3)      134.3 (113.0 to 151.6)
top registers, ``core_clk``     5,597  524.8 (503.5 to 551.7)      314.8 (303.9 to 327.3)
register-file clock pins        20     453.2 (418.5 to 486.2)      269.8 (255.6 to 295.9)
tile clock pins                 8      374.1 (355.5 to 391.5)      229.9 (219.5 to 240.2)
tile registers, through pins    8      582.0 (563.4 to 599.4)      348.5 (338.1 to 358.8)
top registers, ``ring_clk``     178    180.7 (178.8 to 184.9)      95.8 (93.7 to 97.2)
==============================  =====  ==========================  ==========================

The register means equal sign-off's ``clock_arrival_*`` figures to 0.1 ps
at both corners, in both modes and on both levels, because the report reads
sign-off's SPEF and takes the same midpoint. The summary also holds each to
the constraints' own ``mean_clock_arrival`` in the same session. The
flow's SPEF of the final stage differs from sign-off's only in its date and
its hierarchy divider.

The tile's ``.clock`` means are 41.7 ps (SS) and 15.7 ps (FF) below the
tile's own register mean. The views skip the constraints'
``set_driving_cell``, so the tile's clock port sees an ideal edge there,
while the tile's constraints and sign-off drive ``core_clk`` through a
BUFx2. A one-off session on the same SPEF without the driving cell gave
207.9 and 118.6 ps. At the top a tap buffer drives the tile pin, so the
report uses the ``.clock`` means, as the top's tree does.

By this measure the tiles' registers lag the top's registers by 57.2 ps at
SS and 33.7 ps at FF, against the 40 and 20 ps that the top's tree sets with
placement parasitics. The register files are clocked 71.6 ps (SS) and
45.0 ps (FF) ahead of the top's registers, against the 60 and 35 ps aimed at.

Clock-tree cells
----------------

Every clock-tree cell is RVT. The delay buffers are the top tree's
``clock_delay`` cells.

==========  =====================================================================
clock       cells
==========  =====================================================================
tile        251: 201 BUFx12, 33 BUFx24, 2 BUFx8, 15 ICGx5
top core    453: 247 BUFx12, 44 BUFx24, 32 BUFx16f, 24 BUFx8, 100 BUFx2 delay
            buffers, 6 ICGx5
top ring    17: 12 BUFx12, 3 BUFx24, 1 BUFx8, 1 ICGx5
==========  =====================================================================

Hold repair by stage
--------------------

The table counts the instances named ``hold<N>`` (OpenROAD's hold repair)
in each stage database that were not in the stage before. No stage removed
one, and no other cells were found to come from hold repair.

=============================  ====  =============================  ====
tile stage                     new   top stage                      new
=============================  ====  =============================  ====
place                          0     place                          0
cts (tree and repair)          17    cts (tree alone, tree.odb)     0
cts (shift hold)               294   cts (repair)                   980
route                          0     cts (shift hold)               24
eco                            13    route                          65
vt                             0     eco                            285
final                          0     swap, vt, patch, final         0
total in the final database    324   total in the final database    1,354
=============================  ====  =============================  ====

The tile's 324 are 209 BUFx2 LVT, 31 BUFx2 RVT, 73 BUFx3 LVT, 8 BUFx12f LVT
and 3 BUFx6f LVT. The top's 1,354 are all BUFx2 RVT. Every count matches the
sum of the stage log's ``Inserted N hold buffers`` lines except the top's
ECO: 285 in the database against 117 and 28 in ``eco.log``. The first hold
repair's progress table there restarts its buffer count twice (59 at
iteration 30, then 1 at 40, and 56 at 70, then 8 at 80), so its closing line
seems to count only its last pass.

Power
-----

Power is sign-off's, at TT with the workload's activity, in mW. At the top,
sign-off's internal, switching and leakage parts cover the instances of
``instances.tsv`` alone (75.445 mW). Its total and its macro group add each
tile's own run (8 x 4.061 mW) and the 1.8 mW that the limits state for each
register file (18.0 mW).

================  ======  =======
group             tile    top
================  ======  =======
total             4.061   125.936
internal          2.614   69.312
switching         1.441   4.839
leakage           0.005   1.294
clock             0.822   4.370
sequential        1.776   6.355
combinational     1.464   2.950
macro             0.000   112.260
================  ======  =======

Every instance of ``instances.tsv`` lands in one unit, and the units add to
sign-off's total to 0.001 mW on both levels. The clock-tree unit equals
sign-off's clock group on both levels. Repair buffers go to the unit of
their loads, or else of their driver, and a repair chain that reaches a tile
pin counts as a repeater to the tiles. The only ones left over drive
``scan_en`` to several units (131 on the tile, 39 at the top) and draw no
power in the workload.

======================================  =======  ======  =========================
top unit                                cells    mW      share of 93.4 mW
======================================  =======  ======  =========================
register files (10 macros)              10       79.769  85.4%
clock tree                              470      4.370   4.7%
input gearboxes                         7,459    3.595   3.8%
read sequencer                          5,961    2.617   2.8%
repeaters to the tiles                  5,668    1.052   1.1%
register-file wrappers                  1,972    0.974   1.0%
output packer                           2,999    0.647   0.7%
crossing timer                          604      0.185   0.2%
hold buffers                            1,354    0.157   0.2%
configuration ring                      1,734    0.070   0.1%
reset synchronizers, top-level logic    37       0.007   0.0%
scan enable repeaters                   39       0.000   0.0%
taps and fillers                        834,615  0.000   0.0%
tiles (8, at 4.061 mW each)             8        32.491
======================================  =======  ======  =========================

Without the tiles the top draws 93.4 mW, and 79.8 mW of it is the register
files: 60.4 mW from the kit's register-file Liberty, which charges 1.345 pJ
for each edge at ``rclk`` and at ``wclk`` (6.04 mW a macro at 1.122 GHz), and
the 18.0 mW that sign-off adds on top. The model has a typical view only, so
these figures are estimates. The logic of the top, with its tree and
buffers, draws 13.7 mW.

=========================  ======  =====
tile unit                  mW      share
=========================  ======  =====
clock tree                 0.822   20.2%
ratio tests                0.785   19.3%
seed extract               0.758   18.7%
window sums                0.706   17.4%
tile-level logic           0.579   14.3%
window                     0.174   4.3%
object select              0.069   1.7%
seed control               0.057   1.4%
object sequencer           0.057   1.4%
local maximum              0.035   0.9%
hold buffers               0.019   0.5%
=========================  ======  =====

The tile-level logic is the 323 pin registers of the row buses, the
configuration and the reset, an inverter at each one's QN output, and 351
input and placement buffers on their nets.

Failing runs on doctored inputs
-------------------------------

``make clock-report-self-test`` (2 min 47 s) runs each level's summary again
on the files above, which passes, and then on doctored copies, each of which
must fail for its own reason. The last case is an OpenROAD session.

====================================  ==============================================================
input                                 result
====================================  ==============================================================
a letter in one power row             ``instances_mangled.tsv line 1000 is not understood``
the largest power row doubled         top: ``the units add to 132.115 mW, sign-off's power_mw is
                                      125.936 mW (4.907%)``, tile: 4.107 against 4.061 mW
one register arrival removed          ``no arrival at register clock pin
                                      u_sequencer/stream[0].written[60]$_SDFF_PP0_/CLK``
no tree cells in the structure        ``the section 'Clock-tree cells' is empty``
no sign-off report                    ``cannot read .../no_report.json (REPORT_JSON)``
an empty ``egcf_tile_ss.clock``       ``is not one line 'core_clk <ps>'`` (top only)
shift mode on the kit's Liberty       top: ``1484 clock pins have no arrival in shift mode at
                                      slow``, tile: 3172
====================================  ==============================================================

The doubled row keeps its parts adding up to its total, so only the sum of
the units catches it. The removed arrival is a register line of the
functional SS session.

Not checked
-----------

``make signoff`` was not run with the two new steps. Their command lines
were run by hand from the checkout's root on the same databases and gave the
same reports. The tiles' registers at the top are counted from the views'
means and were not timed inside the tiles. Flat timing would give each
register's own arrival. The register files' power rests on the kit's
typical-only model and the specification's 1.8 mW. Hold repair was counted
by instance name, so a hold buffer that a later repair resized under the same
name counts once, and one that it replaced would show as removed and added.
