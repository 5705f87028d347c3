make signoff on run 023's build folder: the release build
=========================================================

Run 025 is ``make signoff THREADS=8`` on commit 65013ee, started at 04:07
UTC in the build folder of run 023. Each stage was taken from that folder
where its content key still matched and built again where it did not: the
tile (as in run 019) and the top through its ECO came from the cache, and
the top's swap, Vt, finish and GDS stages ran again with the swap stage of
65013ee. Run 024's record explains why a clean checkout did not give a
signed-off top.

==================  =======  ========  ======================================================
step                verdict  seconds   last line
==================  =======  ========  ======================================================
tile-build          PASS     0         (cached)
tile-signoff        PASS     602       SIGNOFF PASS egcf_tile: 28 passed
top-build           PASS     846       gds: wrote build/egcf_top/final/egcf_top.gds
top-signoff         PASS     1,574     SIGNOFF PASS egcf_top: 30 passed
top-handoff         PASS     174       check: hand-off views agree
tile-utilization    PASS     1         utilization PASS: egcf_tile
tile-floorplan      PASS     5         check_floorplan PASS: egcf_tile
top-floorplan       PASS     27        check_floorplan PASS: egcf_top
four-state          PASS     5
tile-scan-shift     PASS     35        2 chains, 0 wrong bits
top-scan-shift      PASS     533       20 chains, 0 wrong bits
flat-timing         PASS     172       Verdict: PASS
tile-vt-mix         PASS     1         vt_mix PASS: egcf_tile
top-vt-mix          PASS     7         vt_mix PASS: egcf_top
core-vt-mix         PASS     60        vt_core PASS: core
==================  =======  ========  ======================================================

``make signoff`` printed SIGNOFF-ALL PASS after 1 h 07 min, with 0 steps
that did not pass.

The swap stage kept 11 swaps (9 on the path into tile 3, -3.2 to +8.0 ps
in the flow, and 2 drivers of wires over their slew limit), and the Vt
recovery then moved 4,147 cells to RVT. The final database holds 28,351
cells.

Sign-off figures of the top (``runs/egcf_top_signoff.txt``):

===============================  ==========================================
figure                           run 025
===============================  ==========================================
verdict                          SIGNOFF PASS, 30 passed
setup WNS, SS                    +7.2 ps (``u_timer/accepted[5]``)
hold WNS                         +3.1 ps
static drop, VDD / VSS           1.17% / 1.40% (limit 1.5%)
DRC                              pass on 219 of 1,092 windows
slew, capacitance                13 of 13 items pass
power (tiles at 4.061 mW each)   125.9 mW
die area                         106,382 um2 (goal 107,400)
===============================  ==========================================

Beside it, ``signoff run --release`` ran on the same databases, each with
its own ``--out``: the top printed SIGNOFF PASS egcf_top: 30 passed
(``report.json``: verdict PASS, release true), and the tile SIGNOFF PASS egcf_tile: 28 passed.
``--record`` cannot be given with ``--release``. The ``record`` check of
both runs found run 025's figures within 2% of run 021's (18 of 18 items).
A third run, ``signoff run --record`` on the same databases, printed SIGNOFF
PASS egcf_top: 29 passed (``record`` not compared, since it writes) and
wrote run 025's figures to ``runs/signoff.csv``: setup +7.181 ps, hold
+3.112 ps, 125.93 mW, cell area 4,206.7 um2.

The DRC group ran twice more on the final database with other draws of
windows: ``--only drc --seed 2`` passed (3 of 3 items, 219 of 1,092
windows), and so did ``--only drc --seed 3`` (3 of 3 items, 219 windows).
The draws may overlap, and sign-off's report gives the number of windows
judged but not their places, so at most 657 of the 1,092 windows were judged
on this database.

Flat timing (``runs/egcf_top_flat_timing_025.txt``) met both corners in
both modes: setup +5.1 ps at SS (tile to tile; top to tile +5.9 ps), hold
+0.3 ps at FF (top to tile), no violating endpoint. The hand-off views built
from the final database, with the SS, TT and FF models and the core's Vt
report (RVT 95.70% of 237,837 core cells, typical leakage of the core cells
104.39 to 40.90 uW), and passed their check.
