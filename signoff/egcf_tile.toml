# egcf_tile sign-off
include = "signoff/egcf_tile.limits.toml"
design = "designs/egcf_tile.json"

[files]
synth = "build/egcf_tile/synth/egcf_tile.v"
odb = "build/egcf_tile/final/egcf_tile.odb"
gds = "build/egcf_tile/final/egcf_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/egcf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egcf_tile_shift.sdc"]

# Port budgets, against the mean clock arrival of the tile's registers.
# The top's launch register reaches a tile pin within 580 ps, and the tile
# registers the input within 60 ps, ahead of the register's own setup
# (40 ps for SDFH at SS). The tile's tree is about 280 ps at SS, not the
# planned 120 ps, and 34 ps more go to its 5% OCV:
#   input delay  = 891 - 27 (setup uncertainty) - 60 - 40 - 34 = 730 ps
# which holds the top's 85 ps clock-to-output, its 580 ps and 5% OCV
# (700 ps in all) with 30 ps left for the clock offset between the levels.
# An output leaves a register at the pin, 85 ps clock-to-output (SDFH at SS)
# and at most 60 ps to the pin:
#   output delay = 891 - 27 - 85 - 60 = 719 ps
# Hold at the outputs and the scan inputs counts from the clock edge (0 ps).
# At the row, configuration and reset inputs it counts from 30 ps after it,
# since the top launches each of them from a register whose clock-to-output
# is at least 33 ps at the fast corner (SDFHx1). From the edge itself, the 5%
# OCV on the tile's tree, about 45 ps between the early and the late arrival
# at each register at SS, leaves no delay between the pin and its register
# that meets both setup and hold.
[[timing.port]]
name = "*"
input_ns = [0.030, 0.730]
output_ns = [0.0, 0.719]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"
