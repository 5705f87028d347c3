Top on the run 019 tile: outline, drop, input slews and flat timing
===================================================================

Runs 020 and 021 built the top from synthesis on the tile of run 019. The
outline follows from the new tile by the specification's derivation:
385.92 x 275.66 um (106,382 um2, within the 107,400 um2 goal). The grid
gives each register-file pair its own M5, M6 and M7 straps and widens M8
and M9 to 2.0 um, and the bump feed points were computed again for the new
outline. The tiles' models carry an 80 ps ``max_transition`` on every data
input, so the placement's repair buffers the buses to the tiles before
legalization.

Run 020 (the scripts of commit 9c46a04)
stopped in its routing stage::

    route: at global route setup WNS -65.2 ps, hold WNS -0.5 ps
    Error: route.tcl, 41 route: ... beyond -20.0 and -10.0

Its repair had met setup (+0.5 ps) on the parasitics of the first global
route, but the route after the repair moved the wires of the repaired paths.
The worst path ran from ``u_sequencer/stream[3].launched[51]`` through
eight placement repeaters to ``tile[3].u_tile/row_lo_data[51]``. On a copy
of run 020's tree database the repair was then run again on each new route:
-163.0, -37.6, -26.8 and -16.5 ps at the start of rounds one to four, with
paths out of the tiles at +98.5 ps (SS) and hold into them at +30.1 ps (FF).

Fixes, all in run 021 (commit 6103f8c):

- The route stage repairs on each new global route, at most twice, with
  10 ps of setup in hand, and stops before detailed routing only below
  -40 ps. Runs 013 and 014 read -16 ps at global route and +34.7 and
  +47.0 ps at sign-off.
- The tree sets the tiles' registers 40 ps (20 ps at FF) behind the top's,
  against 15 (8) ps before, since paths out of the tiles had the slack.

Run 021's rounds read -136.8, -22.3 and -30.5 ps, and its last global
route -37.5 ps. Detailed routing left 0 violations. The ECO started at
-20.8 ps setup and -26.1 ps hold at FF on the extracted parasitics (157 hold
endpoints, the worst into ``tile[7].u_tile/row_hi_data[9]``), inserted 295
hold buffers and routed the top again without violation. The
threshold-voltage stage then swapped 4,150 cells, RVT 83.0% to 97.7%,
leakage at SS 91.4 to 59.7 uW, with no endpoint undone in either mode.

Results
-------

=======================================  ==================  ==================
figure                                   run 014             run 021
=======================================  ==================  ==================
outline (um)                             379.44 x 271.03     385.92 x 275.66
cells, final                             23,937              28,236
setup WNS SS (top's own sign-off)        +47.0 ps            +1.3 ps
hold WNS FF (top's own sign-off)         +4.2 ps             +3.2 ps
static drop, worst rail                  4.16%               1.40%
pins over their slew limit, SS           73                  4 (tile scan_en)
flat setup WNS, SS                       -86.2 ps (8)        +1.5 ps (0)
flat hold WNS, FF                        -4.1 ps (3)         -2.0 ps (2)
RVT share of cells                       82%                 97.7%
=======================================  ==================  ==================

Sign-off
--------

``signoff run signoff/egcf_top.toml --record`` (commit 6103f8c's build)::

    SIGNOFF FAIL egcf_top (not signed off): 26 passed; failed: ir, drc; open: electrical

The ``ir`` check fails only because its two pending rows no longer match a
miss: the drop is 1.40% on the worse rail, so the rows leave the list. The
``drc`` check found 19 markers of one rule on the 219 windows it drew::

    fail rule/V7.AUX.1: 19 of 'V7 must be inside M7 and M8' at (138.63, 187.00) ...

At that place a register file's M7 ``VDD`` strap ends at y = 187.028 um and
the M8 ``VDD`` strap starts at 187.000 um, so the grid puts a 32 nm tall
``via7_8`` on the 28 nm overlap, 4 nm of it outside M8. The register-file
straps must end clear of the M8 strap or cross it whole; this was not run.
The DRC group ran twice more on the same final database
(``--only drc --seed 2`` and ``--seed 3``), each on 219 of the die's 1,092
windows: both found only V7.AUX.1, 12 and 21 markers, again at
(138.63, 187.00) um and its neighbours. The report names the windows'
count, not which windows were drawn, so the lists were not compared. Setup +1.3 ps at SS, hold +3.2 ps at FF and +20.9 ps at SS, clock
latency 529 ps and skew 50 ps at SS, power 125.9 mW (the register files
counted at 7.98 mW each), LVS clean, and 0 router violations.

Slew
----

The only pins over their limit are the tiles' ``scan_en`` inputs, up to
0.275 ns against the models' 80 ps (tile[3] and tile[5] at SS). The net is
held by case analysis in both modes, so the repair in the later stages
passes it by, and the placement's repair, which lifts the case analysis,
runs before the tree and the routes. The tile models give ``scan_en`` no
setup or hold arc, so the 80 ps limit, which bounds the models' scalar
constraints, has no timing reason on that pin. Either the limit leaves
``scan_en`` or the top buffers the net again after routing; neither was
run.

Flat timing
-----------

``scripts/flat_timing.sh`` on the final netlists and SPEFs of both levels:
setup +1.5 ps at SS on 69,376 endpoints, hold -2.0 ps at FF on two paths
into ``tile[7]``::

    -2.0  top->tile  u_sequencer/row_word[1]$_DFF_P_/QN -> tile[7].u_tile/row_word_pin[1]$_DFF_P_/D
    -1.7  top->tile  u_sequencer/stream[8].launched[44]$_SDFF_PN0_/QN -> tile[7].u_tile/row_data[104]$_DFF_P_/D

The top's own timing, through the tile's FF model, reads +3.2 ps on the
worst hold path at FF, so the model is 5.2 ps more optimistic than the flat
netlist on these paths. The north tiles' registers also come later than the
lag aims at: tile[7]'s mean arrival at FF is 361.7 ps against 317.8 ps for
the top's registers (44 ps, not 20). The next fix is an ECO hold margin on
the paths into the tiles that covers the 5 ps gap, which was not run.

Run 014's flat timing read its three hold misses on top paths, against
+4.2 ps in the top's own sign-off. Its paths were not kept, so that gap was
not traced. In run 021 the top's paths read +4.0 ps hold at FF flat. The
flat script reports one difference between the two: flat timing takes the
port budgets' reference register from the mean over every register of the
chip, tiles and register files included, which moves the outside clock edge
23.0 ps (FF) to 42.9 ps (SS) later than the top's own sign-off does, so
output ports lose that much hold and input ports that much setup in flat
timing.
