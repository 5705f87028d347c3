Tile repair on the routed database and sign-off
===============================================

Run 010 took the routed tile of run 009 through ``flow/tile/eco.tcl``, the
finish stage, the GDS and the views, and ran ``signoff`` on it.

Repair on extracted parasitics
------------------------------

The routed tile, extracted with OpenRCX at both corners, missed by little::

    stage: slow: setup WNS -1.4 ps, TNS -1.4 ps, hold WNS 5.0 ps
    stage: fast: setup WNS 65.8 ps, TNS 0.0 ps, hold WNS -1.2 ps

The repair swapped 15 cells to LVT for setup, with 3 ps of margin, and added
116 hold buffers toward the 5 ps hold margin. The first way of routing the
changes, with the wires of the changed nets removed and an incremental global
route, left breaks that stopped the detailed router::

    Error: checkConnectivity break, net row_mid_data[7]

and a repair without the incremental global route crashed in its callback
(``grt::GlobalRouter::addDirtyNet``). The stage now keeps the incremental
global route for the guides, removes every signal wire, and routes the whole
tile again: 0 violations in 5 min 15 s, 106,839 um and 248,215 vias.

Sign-off
--------

``signoff run signoff/egcf_tile.toml`` passed every check that applies,
``drc`` on 36 of the die's 72 windows, and failed only ``record``, since
``runs/signoff.csv`` had no row for the tile yet. A second run with
``--record`` wrote that row.

=============================  ===============  =============
figure                         flow (finish)    sign-off
=============================  ===============  =============
setup WNS, func SS (ps)        +3.6             +2.7
hold WNS, func FF (ps)         +3.5             +3.5
hold WNS, func SS (ps)         +5.3             +5.9
clock arrival SS / FF (ps)                      252 / 136
clock skew (ps)                                 76
clock slew at TT (ps)                           35.5
port skew (ps)                                  13.3
static IR drop                                  0.28%
power (mW, workload)                            4.12
cells / utilization            26,821 / 59.9%   59.94%
router violations / drc        0                0 judged
=============================  ===============  =============

The shift mode has the same hold figures and about 9 ns of setup slack.

Open points
-----------

Hold at FF ends at 3.5 ps, short of the 5 ps kept for flat timing: on those
paths the setup at SS leaves no room for another buffer. Utilization is
59.94% against the 58% target (``scripts/utilization.tcl`` fails), since the
tree (225 cells) and 970 hold buffers came after the outline was sized. The clock
arrives at about 252 ps at SS, not the planned 120 ps, and the port budgets
were moved for it (run 008), which the top must take over. The Vt mix is 62%
RVT and 38% LVT.
