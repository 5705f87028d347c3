Tile clock tree
===============

The tile has 3,553 flops, 381 of them on ``core_clk`` directly and the rest
behind 15 clock gates, whose fan-out runs from 32 to 558 flops. The plan gives
the tree about 120 ps of insertion at SS. Run 008 found that RVT cells cannot
meet it, built the tree by script instead of with the stock builder, and
moved the port budgets to fit the tree that RVT allows.

Stock tree
----------

``clock_tree_synthesis`` with RVT buffers, clock wires estimated on M5 and
sink clustering built an H-tree under every gate and then padded the ungated
branch to match it::

    320.01  423.12 latency      (SS, propagated, placement parasitics)
    Total number of Buffers Inserted: 501.
    stage: slow: setup WNS -42.6 ps, TNS -2072.5 ps, hold WNS -70.3 ps

Larger clusters and BUFx24 only made it 340 to 461 ps.

Own tree
--------

``flow/tile/cts.tcl`` builds four stages below the pin for every flop: a
BUFx24 root, then the clock gate (sized up to ICGx5) or, for the ungated
flops, a BUFx24 branch buffer, then a BUFx24 regional buffer for up to eight
leaves, then a BUFx12 leaf for up to 24 flops within 40 um. Groups are made by
halving the loads across the longer side. The ungated branch carries the port
registers and has BUFx8 regional buffers, so that it sits near the mean
arrival at both corners.

At SS each stage costs 45 to 70 ps and the pin's driver 35 ps, so the flops
see 251 to 332 ps (late arrival, placement parasitics). The same structure
reached 205 to 255 ps in LVT and 179 to 219 ps in SLVT. Sizing the regional
buffers down to balance the regions pushed every region to the latest one and
left weak BUFx3 drivers, so the tree is left as built.

Port budgets
------------

The port budgets count from the mean arrival, with 5% OCV on both the
reference register and the capturing one, and OpenSTA removes no common path
between them. On this tree the early and the late arrival at one register lie
about 45 ps apart at SS. An input path then has, for setup at SS and hold at
FF together, 68 ps of budget against about 90 ps of OCV: no delay from the pin
to its register meets both. The first repair with the planned budgets left::

    cfg_coefficient[99] -> coefficient[99]   setup  -17.24 ps (SS)
    row_hi_data[59]     -> row_data[179]     hold    -3.44 ps (SS)

Two budgets moved, in both modes and in ``signoff/egcf_tile.toml``: the input
delay from 764 to 730 ps, which leaves the top 30 ps of its 64 ps spare, and
the hold of the row, configuration and reset inputs from 30 ps after the
edge, the least clock-to-output of the top's launch register at FF (33 ps,
SDFHx1). The scan inputs come from chip pins and keep hold from the edge. In
the functional mode their setup is a false path, since they reach only SI
pins.

Scan hold
---------

With ``scan_en`` held at 1 at the clock gates' SE pins, OpenSTA passes no
rising edge through the gates, so the shift-mode repair saw only the ungated
flops and a reference register among them, and it added hold buffers on the
inputs that broke their functional setup. ``flow/tile/shift_hold.tcl`` now
holds ``scan_en`` at the flops' SE pins only.

Result
------

=============================  =========  =========  =========
figure                         stock      own tree   after repair
=============================  =========  =========  =========
tree cells                     501        225        225
latency at SS (ps)             320-423    251-332    251-332
SS setup WNS / TNS (ps)        -42.6      -50.2      -4.4 / -32.3
hold WNS SS / FF (ps, func)    -70.3      -38.2      -3.8 / -1.3
hold WNS SS / FF (ps, shift)                         +9.3 / +5.0
utilization                    59.2%      58.7%      59.6%
=============================  =========  =========  =========

The repair after the tree inserted 532 hold buffers in the functional mode and
244 in the shift mode. Not settled here: the plan's 120 ps, which needs a
shorter tree than any Vt gives at this fan-out, and the utilization, which is
above the 58% target before routing.
