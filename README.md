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

![placed top](runs/egcf_top_placed.png)

The picture shows the placed top (run 007): the eight tiles on the snake,
the north level mirrored, the register files in mirrored pairs in the spine,
and the PLL keep-out in the northeast corner.

## Status

The RTL, the reference model, the testbench and both levels through
placement are in place at full size. The tile is routed, streamed to GDS and
passes `signoff` at its own level (run 010), though its utilization after
route is over the target. The top is placed only: its clock tree, routing,
GDS and sign-off run are not done, so the design is not signed off.
`signoff/pending` lists what is open.

| target (the specification's) | measured | where |
|---|---|---|
| core clock 891 ps, setup at SS with OCV | tile routed +2.7 ps (signoff); top placed +92.9 ps (ideal clocks, routed tile's views) | runs 010, 011 |
| hold at FF and SS, both modes | tile routed +3.5 ps at FF (signoff); top not run | run 010 |
| latency at most 100 cycles, the same for every crossing | 76 cycles, spread 0 | bench `workload`, signoff bench |
| one frame per crossing (interval 28) | 28 | bench `workload` |
| tile 25,000 cells (estimate) | 25,887 at synthesis, 26,821 routed | runs 001, 010 |
| top 16,000 cells (estimate) | 19,577 at synthesis, 21,719 placed | run 007 |
| tile utilization 58% | 57.5% placed, 59.94% routed (missed) | runs 004, 010, `scripts/utilization.tcl` |
| top 1.4:1, tiles 2:1, keep-out a quarter by a third | 379.44 x 271.03 um, tile 114.48 x 57.24 um, keep-out clear on M1 to M7 | run 007, `scripts/check_floorplan.tcl` |
| Vt mix: SLVT at most 28%, RVT at least 30% | tile 62% RVT, 0% SLVT (routed); top 81% RVT, 0% SLVT (placed) | `scripts/vt_mix.tcl` |
| bench, coverage, mutants | 11 runs pass; 100% lines and branches; mutants 29 of 30 and 18 of 20 | signoff `--only bench,coverage,mutants` |
| static IR drop 2% per rail (tile 0.5%, top 1.5%) | tile 0.28%; top not run | run 010 |
| routing, DRC, LVS | tile: no router violation, DRC and LVS pass; top not run | run 010 |
| tile sign-off at its own level | SIGNOFF PASS | run 010, `runs/egcf_tile_signoff.txt` |

Figures come from the commits that carry the run records under `runs/`; a
figure from an ideal-clock placement is an estimate of the routed result.
`runs/runs.csv` lists every run.

## Using the repository

The flow needs the machine's EDA tools on the PATH: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and
KLayout, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, the tile through placement with the early checks, the floorplan check, the top's synthesis with its early checks, and the four-state simulation |
| `make tile-place`, `make top-place` | a level through placement; every stage keeps its database under `build/` and reruns only when the content of its inputs changes |
| `make tile-gds`, `make tile-signoff` | the tile through clock tree, route, ECO and GDS, then its full sign-off run |
| `make tile-views` | the tile's LEF and its SS and FF Liberty models, from the final tile |
| `signoff run signoff/egcf_top.toml` | the sign-off of a level (also `egcf_tile`) |

`build/` is created by the Makefile. The design documents are in `doc/`:
the specification, the interface and the design review table.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `sim/` | the simulation model of the register-file macro |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the project's own checks: utilization, Vt mix, floorplan, four-state and scan-shift simulation |
| `signoff/` | the sign-off configurations and the locked limits |
| `runs/` | the run table, run records and layout pictures |
