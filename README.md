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

The picture shows the routed top (run 014, M1 to M6): the eight tiles on
the snake, the north level mirrored, the register files in mirrored pairs
in the spine, and the PLL keep-out in the northeast corner.

## Status

Both levels are routed, streamed to GDS and run through `signoff`. The tile
passes at its own level (run 010). The top fails in two checks (run 014):
static IR drop at the register files, and the slew of 73 pins at SS. Flat
timing of the whole chip misses setup on eight paths into the tiles, whose
inputs the top drives with slow edges. The RTL is frozen at commit 3d4ae64
(see the specification). `signoff/pending` lists what is open. Among
it is a fault of the configuration ring, which drops one or two shifts
when a ring request opens just after a core reset ends
(`make release-requests`, design review A4). With the RTL frozen, its fix
must come as an ECO.

The committed scripts are ahead of these runs. The tile now has the
116.64 x 58.32 um outline of the locked die-area goal and stitches its scan
chains by clock region after the tree, which took its hold buffers from
about 970 to 36 in trial run 017 (56.7% after route; with the BUFx2 input
drivers of the committed constraints, run 018 still needed 323 in shift
mode), and the top's tree
takes the tile's clock arrival from the tile's views. Neither level has been
built and signed off with them yet, so the figures below are those of runs
010 and 014.

| target (the specification's) | measured | where |
|---|---|---|
| core clock 891 ps, setup at SS with OCV | tile +2.7 ps, top +47.0 ps (signoff); flat -86.2 ps on 8 paths into the tiles (missed; a fix in the ECO failed, run 015) | runs 010, 014, 015 |
| hold at FF and SS, both modes | tile +3.5 ps, top +4.2 ps (signoff); flat -4.1 ps on 3 top paths (missed) | runs 010, 014 |
| latency at most 100 cycles, the same for every crossing | 76 cycles, spread 0 | bench `workload`, signoff bench |
| one frame per crossing (interval 28) | 28 | bench `workload` |
| tile 25,000 cells (estimate) | 25,887 at synthesis, 26,821 routed | runs 001, 010 |
| top 16,000 cells (estimate) | 19,577 at synthesis, 23,937 routed | run 014 |
| tile utilization 58% | 57.5% placed, 59.94% routed (missed); 56.7% routed on the new outline (trial) | runs 004, 010, 017, `scripts/utilization.tcl` |
| top 1.4:1, tiles 2:1, keep-out a quarter by a third | 379.44 x 271.03 um, tile 114.48 x 57.24 um, keep-out clear on M1 to M7 | run 007, `scripts/check_floorplan.tcl` |
| Vt mix: SLVT at most 28%, RVT at least 30% | tile 62% RVT, top 82% RVT, no SLVT (routed) | runs 010, 014, `scripts/vt_mix.tcl` |
| bench, coverage (90%), mutants | 11 runs pass; 100% lines and branches; mutants 29 of 30 and 19 of 20 (`make formal-mutants` proves the timer survivor equivalent and checks the ring survivor to a bounded depth) | signoff, `make ci` |
| static IR drop 2% per rail (tile 0.5%, top 1.5%) | tile 0.28%; top 4.16% VDD, 4.04% VSS at the register files (missed) | runs 010, 014 |
| slew, capacitance, fanout | tile pass; top 73 pins over 0.32 ns at SS (missed) | runs 010, 014 |
| routing, DRC, LVS | both levels: no router violation, DRC and LVS pass | runs 010, 014 |
| scan shift through every chain | tile 2 chains, top 20 chains pass on the final netlists | `scripts/scan_shift_sim.sh` |
| sign-off at each level | tile SIGNOFF PASS; top SIGNOFF FAIL (ir, electrical) | `runs/egcf_tile_signoff.txt`, `runs/egcf_top_signoff.txt` |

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
| `make tile-gds`, `make tile-signoff` | the tile through clock tree, route, ECO, threshold-voltage recovery and GDS, then its full sign-off run |
| `make tile-views` | the tile's LEF and its SS and FF Liberty models, from the final tile |
| `make top-gds`, `make top-signoff` | the top through clock tree, route, ECO, threshold-voltage recovery and GDS, then its full sign-off run |
| `make tile-vt`, `make top-vt` | a level's swap from LVT to RVT on the routed database, with setup and hold rechecked in both modes |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and every own check (utilization, floorplan, four-state and scan-shift simulation, flat timing, Vt mix); prints what passed and fails if anything did not |
| `make flat-timing` | the top linked with the eight tiles' netlists and SPEFs, in `sta`, per corner and mode |
| `make top-handoff` | the top's hand-off views for chip integration: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC |
| `signoff run signoff/egcf_top.toml` | the sign-off of a level (also `egcf_tile`) |
| `make formal-mutants` | proves the crossing timer's surviving mutant equivalent (eqy) and checks the configuration ring's to a bounded depth (sby), each beside a control that must fail; about 10 minutes on 2 cores |
| `make release-requests` | the bench's `release_requests` run: ring requests that open just after a core reset ends. It fails on the frozen RTL, stands in `signoff/pending` and is not part of `make ci` |

`build/` is created by the Makefile. The design documents are in `doc/`:
the specification, the interface, the integration notes and the design review table.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `sim/` | the simulation model of the register-file macro, and models of the kit cells that the proofs and the bench scripts read |
| `formal/` | proofs and bounded checks of the mutants that the bench leaves |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the project's own checks: utilization, Vt mix, floorplan, four-state and scan-shift simulation, flat timing, hand-off views |
| `signoff/` | the sign-off configurations and the locked limits |
| `runs/` | the run table, run records and layout pictures |
