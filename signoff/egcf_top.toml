# egcf_top sign-off configuration
include = "signoff/egcf_top.limits.toml"
design = "design.json"

[vars]
# the tile's views; CI points this at views of the placed tile
tile_views = "build/egcf_tile/views"

[files]
synth = "build/egcf_top/synth/egcf_top.v"
odb = "build/egcf_top/final/egcf_top.odb"
gds = "build/egcf_top/final/egcf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/egcf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egcf_top_shift.sdc"]

# hardened tile, placed eight times
[[macro]]
name = "egcf_tile"
lef = "$tile_views/egcf_tile.lef"
gds = "build/egcf_tile/final/egcf_tile.gds"
lib = { slow = "$tile_views/egcf_tile_ss.lib", typical = "$tile_views/egcf_tile_tt.lib", fast = "$tile_views/egcf_tile_ff.lib" }

# the kit's register file, with a typical view only
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# scan ports in functional mode
# They are idle there and have no budget in the specification; the constraints give each side a
# nominal 100 ps, so that the ends of the chains stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and the chains stitched after global placement"

# clock-domain crossings between core_clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_flop", "u_core_reset_sync.second_flop"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_flop", "u_ring_reset_sync.second_flop"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset"]
reason = "the core's synchronized reset enters the ring side through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.request"]
reason = "request (ring to core) and acknowledge (core to ring) of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_core_reset_sync.data_out"]
reason = "the ring side's copy of the core reset returns to core_clk through a two-flop synchronizer, and the core serves no request until it has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_config.holding_config", "u_config.holding_status", "u_config.result_done"]
reason = "written before the acknowledge rises and held while it is high; the ring side loads them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config.ring_upper", "u_config.request_capture"]
reason = "held still while the request is open; the core copies them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.capture_loaded"]
reason = "written at the ring edge that lowers the request and held until the next request opens, after the acknowledge has fallen; the core reads it only once the synchronized request has fallen"

# bumps on a 40 um pitch per rail, fed on the M9 straps under each 16 um pad (flow/top/bumps.tcl)
[power]
sources.VDD = [
  ["M9", 15.080, 20.000], ["M9", 23.080, 20.000], ["M9", 55.080, 20.000], ["M9", 63.080, 20.000],
  ["M9", 95.080, 20.000], ["M9", 103.080, 20.000], ["M9", 135.080, 20.000], ["M9", 143.080, 20.000],
  ["M9", 175.080, 20.000], ["M9", 183.080, 20.000], ["M9", 215.080, 20.000], ["M9", 223.080, 20.000],
  ["M9", 255.080, 20.000], ["M9", 263.080, 20.000], ["M9", 295.080, 20.000], ["M9", 303.080, 20.000],
  ["M9", 335.080, 20.000], ["M9", 343.080, 20.000], ["M9", 375.080, 20.000], ["M9", 383.080, 20.000],
  ["M9", 15.080, 60.000], ["M9", 23.080, 60.000], ["M9", 55.080, 60.000], ["M9", 63.080, 60.000],
  ["M9", 95.080, 60.000], ["M9", 103.080, 60.000], ["M9", 135.080, 60.000], ["M9", 143.080, 60.000],
  ["M9", 175.080, 60.000], ["M9", 183.080, 60.000], ["M9", 215.080, 60.000], ["M9", 223.080, 60.000],
  ["M9", 255.080, 60.000], ["M9", 263.080, 60.000], ["M9", 295.080, 60.000], ["M9", 303.080, 60.000],
  ["M9", 335.080, 60.000], ["M9", 343.080, 60.000], ["M9", 375.080, 60.000], ["M9", 383.080, 60.000],
  ["M9", 15.080, 100.000], ["M9", 23.080, 100.000], ["M9", 55.080, 100.000], ["M9", 63.080, 100.000],
  ["M9", 95.080, 100.000], ["M9", 103.080, 100.000], ["M9", 135.080, 100.000], ["M9", 143.080, 100.000],
  ["M9", 175.080, 100.000], ["M9", 183.080, 100.000], ["M9", 215.080, 100.000], ["M9", 223.080, 100.000],
  ["M9", 255.080, 100.000], ["M9", 263.080, 100.000], ["M9", 295.080, 100.000], ["M9", 303.080, 100.000],
  ["M9", 335.080, 100.000], ["M9", 343.080, 100.000], ["M9", 375.080, 100.000], ["M9", 383.080, 100.000],
  ["M9", 15.080, 140.000], ["M9", 23.080, 140.000], ["M9", 55.080, 140.000], ["M9", 63.080, 140.000],
  ["M9", 95.080, 140.000], ["M9", 103.080, 140.000], ["M9", 135.080, 140.000], ["M9", 143.080, 140.000],
  ["M9", 175.080, 140.000], ["M9", 183.080, 140.000], ["M9", 215.080, 140.000], ["M9", 223.080, 140.000],
  ["M9", 255.080, 140.000], ["M9", 263.080, 140.000], ["M9", 295.080, 140.000], ["M9", 303.080, 140.000],
  ["M9", 335.080, 140.000], ["M9", 343.080, 140.000], ["M9", 375.080, 140.000], ["M9", 383.080, 140.000],
  ["M9", 15.080, 180.000], ["M9", 23.080, 180.000], ["M9", 55.080, 180.000], ["M9", 63.080, 180.000],
  ["M9", 95.080, 180.000], ["M9", 103.080, 180.000], ["M9", 135.080, 180.000], ["M9", 143.080, 180.000],
  ["M9", 175.080, 180.000], ["M9", 183.080, 180.000], ["M9", 215.080, 180.000], ["M9", 223.080, 180.000],
  ["M9", 255.080, 180.000], ["M9", 263.080, 180.000], ["M9", 295.080, 180.000], ["M9", 303.080, 180.000],
  ["M9", 335.080, 180.000], ["M9", 343.080, 180.000], ["M9", 375.080, 180.000], ["M9", 383.080, 180.000],
  ["M9", 15.080, 220.000], ["M9", 23.080, 220.000], ["M9", 55.080, 220.000], ["M9", 63.080, 220.000],
  ["M9", 95.080, 220.000], ["M9", 103.080, 220.000], ["M9", 135.080, 220.000], ["M9", 143.080, 220.000],
  ["M9", 175.080, 220.000], ["M9", 183.080, 220.000], ["M9", 215.080, 220.000], ["M9", 223.080, 220.000],
  ["M9", 255.080, 220.000], ["M9", 263.080, 220.000], ["M9", 295.080, 220.000], ["M9", 303.080, 220.000],
  ["M9", 335.080, 220.000], ["M9", 343.080, 220.000], ["M9", 375.080, 220.000], ["M9", 383.080, 220.000],
  ["M9", 15.080, 260.000], ["M9", 23.080, 260.000], ["M9", 55.080, 260.000], ["M9", 63.080, 260.000],
  ["M9", 95.080, 260.000], ["M9", 103.080, 260.000], ["M9", 135.080, 260.000], ["M9", 143.080, 260.000],
  ["M9", 175.080, 260.000], ["M9", 183.080, 260.000], ["M9", 215.080, 260.000], ["M9", 223.080, 260.000],
  ["M9", 255.080, 260.000], ["M9", 263.080, 260.000], ["M9", 295.080, 260.000], ["M9", 303.080, 260.000],
  ["M9", 335.080, 260.000], ["M9", 343.080, 260.000], ["M9", 375.080, 260.000], ["M9", 383.080, 260.000]
]
sources.VSS = [
  ["M9", 35.080, 40.000], ["M9", 43.080, 40.000], ["M9", 75.080, 40.000], ["M9", 83.080, 40.000],
  ["M9", 115.080, 40.000], ["M9", 123.080, 40.000], ["M9", 155.080, 40.000], ["M9", 163.080, 40.000],
  ["M9", 195.080, 40.000], ["M9", 203.080, 40.000], ["M9", 235.080, 40.000], ["M9", 243.080, 40.000],
  ["M9", 275.080, 40.000], ["M9", 283.080, 40.000], ["M9", 315.080, 40.000], ["M9", 323.080, 40.000],
  ["M9", 355.080, 40.000], ["M9", 363.080, 40.000], ["M9", 35.080, 80.000], ["M9", 43.080, 80.000],
  ["M9", 75.080, 80.000], ["M9", 83.080, 80.000], ["M9", 115.080, 80.000], ["M9", 123.080, 80.000],
  ["M9", 155.080, 80.000], ["M9", 163.080, 80.000], ["M9", 195.080, 80.000], ["M9", 203.080, 80.000],
  ["M9", 235.080, 80.000], ["M9", 243.080, 80.000], ["M9", 275.080, 80.000], ["M9", 283.080, 80.000],
  ["M9", 315.080, 80.000], ["M9", 323.080, 80.000], ["M9", 355.080, 80.000], ["M9", 363.080, 80.000],
  ["M9", 35.080, 120.000], ["M9", 43.080, 120.000], ["M9", 75.080, 120.000], ["M9", 83.080, 120.000],
  ["M9", 115.080, 120.000], ["M9", 123.080, 120.000], ["M9", 155.080, 120.000], ["M9", 163.080, 120.000],
  ["M9", 195.080, 120.000], ["M9", 203.080, 120.000], ["M9", 235.080, 120.000], ["M9", 243.080, 120.000],
  ["M9", 275.080, 120.000], ["M9", 283.080, 120.000], ["M9", 315.080, 120.000], ["M9", 323.080, 120.000],
  ["M9", 355.080, 120.000], ["M9", 363.080, 120.000], ["M9", 35.080, 160.000], ["M9", 43.080, 160.000],
  ["M9", 75.080, 160.000], ["M9", 83.080, 160.000], ["M9", 115.080, 160.000], ["M9", 123.080, 160.000],
  ["M9", 155.080, 160.000], ["M9", 163.080, 160.000], ["M9", 195.080, 160.000], ["M9", 203.080, 160.000],
  ["M9", 235.080, 160.000], ["M9", 243.080, 160.000], ["M9", 275.080, 160.000], ["M9", 283.080, 160.000],
  ["M9", 315.080, 160.000], ["M9", 323.080, 160.000], ["M9", 355.080, 160.000], ["M9", 363.080, 160.000],
  ["M9", 35.080, 200.000], ["M9", 43.080, 200.000], ["M9", 75.080, 200.000], ["M9", 83.080, 200.000],
  ["M9", 115.080, 200.000], ["M9", 123.080, 200.000], ["M9", 155.080, 200.000], ["M9", 163.080, 200.000],
  ["M9", 195.080, 200.000], ["M9", 203.080, 200.000], ["M9", 235.080, 200.000], ["M9", 243.080, 200.000],
  ["M9", 275.080, 200.000], ["M9", 283.080, 200.000], ["M9", 315.080, 200.000], ["M9", 323.080, 200.000],
  ["M9", 355.080, 200.000], ["M9", 363.080, 200.000], ["M9", 35.080, 240.000], ["M9", 43.080, 240.000],
  ["M9", 75.080, 240.000], ["M9", 83.080, 240.000], ["M9", 115.080, 240.000], ["M9", 123.080, 240.000],
  ["M9", 155.080, 240.000], ["M9", 163.080, 240.000], ["M9", 195.080, 240.000], ["M9", 203.080, 240.000],
  ["M9", 235.080, 240.000], ["M9", 243.080, 240.000], ["M9", 275.080, 240.000], ["M9", 283.080, 240.000],
  ["M9", 315.080, 240.000], ["M9", 323.080, 240.000], ["M9", 355.080, 240.000], ["M9", 363.080, 240.000]
]
