# RUACANA-EGCF

RUACANA-EGCF is the electron/photon cluster finder core of a Level-1
calorimeter trigger ASIC. One chip covers 8 azimuth rows by 6 towers of the
trigger region. Ten input streams (one per row, with a halo row on each side)
fill ten 64x64 register files, a read sequencer broadcasts every row to the
three tiles that need it, and eight identical hardened tiles sweep one seed a
cycle through a 3x3 local-maximum test, saturating window sums and exact
ratio tests at three working points. An output packer sends one 17-word frame
per bunch crossing. The core runs at 1.122 GHz (891 ps, 28 cycles a
crossing) in the ASAP7 PDK.

![routed top](runs/egcf_top_routed.png)

The picture shows the routed top of release 1.1 (run 031, M1 to M6): the
eight tiles on the snake, the north level mirrored, the register files in
mirrored pairs in the spine, and the PLL keep-out in the northeast corner.

## Status

Release 1.1 is the current release (see *RUACANA-EGCF release 1.1 notes*).
It was built from commit 124107a, which still builds it: `make signoff` there
rebuilds release 1.0's top and patches the configuration ring fix into it
(design review A4). The table below gives its figures.

Main holds three RTL mends made after release 1.1 (design review A5, A6
and A7). While locked, the crossing timer finds groups of six or more
streams as its lock rule does, and leaves its phase to lock again when a
group holds a start more than 3 cycles from every phase point
(*RUACANA-EGCF specification*, section Crossing timer). Only a capture that
the ring side loads clears the sticky flags. The bench's
`relock_majority`, `relock_split` and `ring_reset_capture` tests check
them, at three working points in sign-off and at four in `make
bench-points`.

Run 041 laid main out with its flow and signed both levels off, in a
development build folder (not a clean checkout): `make signoff THREADS=8`
on commit bb7335d gave SIGNOFF-ALL PASS.

| figure | tile | top (run 041) |
|---|---|---|
| sign-off | SIGNOFF PASS (28 passed) | SIGNOFF PASS (30 passed) |
| setup / hold WNS | +5.1 / +7.6 ps | +5.1 / +5.0 ps |
| static drop, limit | 0.41% of 0.5% | VDD 1.12%, VSS 1.33% of 1.5% |
| port skew, limit 44.55 ps | 18.0 ps | 27.5 ps at FF |
| clock-path slew at 89 ps (own check) | pass (67.1 ps) | pass (63.5 ps at SS) |
| power | 4.31 mW | 129.90 mW |
| flat timing, setup SS / hold FF | (with the top) | +5.1 / +3.6 ps |
| hand-off views, floorplan, scan shift (2 / 20 chains), Vt mix, clock report | pass | pass; RVT 97.20% |

The clock trees are those of release 1.2, which is in development on main
and does not meet all its targets yet. The top is built from `rtl/` with no patch stage, and
both levels' trees are three stages of SLVT clock cells below their roots.
In development builds (runs 037 and 038, not clean checkouts) against
release 1.1:

| figure (sign-off unless noted) | release 1.1 | release 1.2 build | target |
|---|---|---|---|
| tile mean register arrival, SS | 249.6 ps | 146.0 ps | at most 150 ps |
| top mean register arrival, SS | 524.8 ps | 436.5 ps | at most 445 ps |
| hold-repair cells, tile / top (clock report) | 324 / 1,354 | 4 / 1,431 | half of release 1.1's |
| clock power, tile / top | 0.822 / 4.370 mW | 1.114 / 6.310 mW | 20% lower |
| power, tile / top | 4.06 / 125.9 mW | 4.31 / 129.8 mW | not higher |
| setup / hold WNS, tile | +3.1 / +6.3 ps | +5.1 / +7.6 ps | not lower |
| setup / hold WNS, top | +8.2 / +5.1 ps | +3.2 / +5.0 ps | not lower |
| flat timing, setup SS / hold FF | +5.1 / +4.3 ps | +5.1 / +5.0 ps | not lower |
| clock-path slew at 89 ps, every pin, corner and mode | no limit | both levels pass | met |
| routed cells, top | 28,297 | 28,362 | not more |

The SLVT clock cells shortened the trees but raised their internal power.
The tile's 4.31 mW, against release 1.1's 4.06 mW, is now its recorded
sign-off figure (run 039). The clock-tree stages now time the shift mode
from the committed constraints (run 035), the top route's repair rounds
route only the nets they change and repeat (run 034), and `make signoff`
runs two new checks: the clock-path slew (run 036) and the clock and power
report (run 033). The table below is release 1.1's.

| target (the specification's) | measured | where |
|---|---|---|
| core clock 891 ps, setup at SS with OCV | tile +3.1 ps, top +8.2 ps (signoff); flat +5.1 ps | runs 019, 031 |
| hold at FF and SS, both modes | tile +6.3 ps (SS), +6.6 ps (FF); top +5.1 ps (signoff); flat +4.3 ps at FF | runs 019, 031 |
| latency at most 100 cycles, the same for every crossing | 76 cycles, spread 0 | bench `workload`, signoff bench |
| one frame per crossing (interval 28) | 28 | bench `workload` |
| tile 25,000 cells (estimate) | 25,887 at synthesis, 26,188 routed | runs 001, 019 |
| top 16,000 cells (estimate) | 28,297 routed, with the repeaters to the tiles' 80 ps inputs | run 031 |
| tile utilization 58% | 57.08% routed | run 019, `scripts/utilization.tcl` |
| die area goals: tile 6,870 um2, top 107,400 um2 | tile 6,802 um2, top 106,382 um2 | runs 019, 031 |
| top 1.4:1, tiles 2:1, keep-out a quarter by a third | 385.92 x 275.66 um, tile 116.64 x 58.32 um, keep-out clear | run 031, `scripts/check_floorplan.tcl` |
| Vt mix: SLVT at most 28%, RVT at least 30% | tile 95.4% RVT, top 97.7% RVT, no SLVT | runs 019, 031, `scripts/vt_mix.tcl` |
| bench, coverage (90%), mutants | 12 runs pass; 100% lines and branches; mutants 29 of 30 and 19 of 20 (`make formal-mutants` proves the timer survivor equivalent and checks the ring survivor to a bounded depth) | signoff, `make ci` |
| static IR drop 2% per rail (tile 0.5%, top 1.5%) | tile 0.36%; top 1.17% VDD, 1.40% VSS | runs 019, 031 |
| slew, capacitance, fanout | both levels pass | runs 019, 031 |
| routing, DRC, LVS | both levels: no router violation, DRC pass (top: 219 of 1,092 windows a run), LVS pass | runs 019, 031 |
| scan shift through every chain | tile 2 chains, top 20 chains pass on the final netlists | run 031, `scripts/scan_shift_sim.sh` |
| sign-off at each level | tile SIGNOFF PASS, release 1.1 top SIGNOFF PASS (`frozen` included); `--release` PASS on both | `runs/egcf_tile_signoff.txt` (run 019, the same tile), `runs/egcf_top_1v1_signoff.txt`, run 031 |

Figures come from the commits that carry the run records under `runs/`; a
figure from an ideal-clock placement is an estimate of the routed result.
`runs/runs.csv` lists every run.

## Using the repository

The flow needs the machine's EDA tools on the PATH: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and
KLayout, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, two bench runs at four working points (`make bench-points`), the tile through placement with its early checks and floorplan check, the top's synthesis, floorplan and placement on views of the placed tile with its floorplan check and early checks, the floorplan check's self-test, and the four-state simulation |
| `make floorplan-self-test` | the floorplan check on the tile and the top that CI placed, then on damaged copies of each (for example a turned register-file pair, a clock pin beside the keep-out, a cell in the keep-out or a wrong layer setting), each of which must fail on its own rule. `FLOORPLAN_TILE_DB` and `FLOORPLAN_TOP_DB` point it at other databases |
| `make tile-place`, `make top-place` | a level through placement; every stage keeps its database under `build/` and reruns only when the content of its inputs changes |
| `make tile-gds`, `make tile-signoff` | the tile through clock tree, route, ECO, threshold-voltage recovery and GDS, then its full sign-off run |
| `make tile-views` | the tile's LEF and its SS, TT and FF Liberty models, from the final tile |
| `make top-gds`, `make top-signoff` | the top, synthesised from `rtl/`, through clock tree, route, ECO, setup swaps, threshold-voltage recovery and GDS, then its sign-off run (`signoff/egcf_top.toml`) |
| `make fix-patch ECO_PATCH=eco/NAME.patch`, `make fix-eco`, `make fix-gds`, `make fix-signoff` | a functional ECO: a copy of `rtl/` with the patch applied, synthesised with the top's settings, the netlist patch of the cones that changed, the patch on the routed top after its Vt stage, finish and GDS, then the sign-off run of `FIX_CONFIG` (its own configuration with a `[frozen]` table). Release 1.1 was built this way from release 1.0 |
| `make top-swap` | the top's setup repair on the routed database by swaps to the faster flavour of the same layout, routes kept |
| `make tile-vt`, `make top-vt` | a level's swap from LVT to RVT on the routed database, with setup and hold rechecked in both modes |
| `make signoff` | from a clean checkout: the tile and the top to GDS, `signoff run` on both, the top's hand-off views, and every own check (utilization, floorplan, four-state and scan-shift simulation, flat timing, Vt mix, clock-path slew, clock and power report); prints what passed and fails if anything did not |
| `make tile-clock-report`, `make top-clock-report` | a level's clock arrival at every register and macro clock pin at SS and FF in both modes, its clock-tree cells, the hold-repair cells of each stage, and its power by sign-off's groups and by unit |
| `make tile-clock-slew`, `make top-clock-slew` | the slew at every pin of a level's clock tree at SS, TT and FF in both modes, against the constraints' 89 ps clock-path limit |
| `make flat-timing` | the top linked with the eight tiles' netlists and SPEFs, in `sta`, per corner and mode |
| `make top-handoff` | the top's hand-off views for chip integration: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF, SDC and the whole core's threshold-voltage and leakage report, read by `scripts/check_handoff.tcl` |
| `signoff run signoff/egcf_top.toml` | the sign-off of a level (also `egcf_tile`) |
| `make formal-mutants` | proves the crossing timer's surviving mutant equivalent (eqy) and checks the configuration ring's to a bounded depth (sby), each beside a control that must fail; about 10 minutes on 2 cores |
| `make bench-points` | the bench's relock and workload runs on a copy of `rtl/` under `build/checks/` with `WORKING_POINTS` set to 4, built with `verilator --binary --timing`; each run must end with `BENCH PASS`. `scripts/bench_points.sh POINTS PLUSARGS...` takes another count and other runs, and `RTL_SOURCE` names another RTL folder to copy; about 40 s on 4 threads |
| `make release-requests` | the bench's `release_requests` run alone at every place of its sweep: 1,061 ring requests against the end of a core reset, a ring reset and both. `signoff` and `make ci` run it at every fourth place of the core reset part |

`build/` is created by the Makefile. The design documents are in `doc/`:
the specification, the interface, the integration notes, the design review table and
the release notes.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `eco/` | the RTL change from release 1.0 to 1.1, which `rtl/` holds; it applies at release 1.1's commit, 124107a, and is used by no build on main |
| `designs/` | the tile's design description for sign-off (the top's is `design.json`) |
| `sim/` | the simulation model of the register-file macro, and models of the kit cells that the proofs and the bench scripts read |
| `formal/` | proofs and bounded checks of the mutants that the bench leaves |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the project's own checks: utilization, Vt mix, floorplan, four-state and scan-shift simulation, flat timing, clock-path slew, clock and power report, hand-off views |
| `signoff/` | the sign-off configurations and the locked limits |
| `runs/` | the run table, run records and layout pictures |
