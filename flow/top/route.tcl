# Top routing

source [file join $::env(FLOW_DIR) top top_stage.tcl]
source [file join $common_dir routing.tcl]
set ::clock_tree_built 1
open_top_stage
set_propagated_clock [all_clocks]
set reports $::env(STAGE_REPORTS)

# global route
# Signals use M2 to M7 and reach the cells' M1 pins through V1.
route_global $reports

# repair with global-route parasitics
# Setup repair keeps every buffer: removing one undoes the hold repair of the tree stage on the
# input paths. The resizer routed each net that it changed again, which took minutes for every
# buffer at the top, so the route's parasitics are written out and read back as a SPEF, the
# repairs work on those, and the nets they changed are routed again once the repairs are placed.
# Slew keeps a fifth of the limit in hand: the first routed top, repaired to the limit here,
# had 228 pins over it at SS once extracted.
# Each new global route moves wires of the repaired paths: the repair met setup on the first
# route of the 80 ps tile inputs and the route after it read -65 ps. So the repair runs again on
# each new route, at most twice, while setup misses by 5 ps or hold by 2 ps, and setup aims
# 10 ps above zero. Further rounds moved the worst path by 10 to 15 ps either way.
# The estimator writes one file a corner, named with the corner.
foreach round {1 2 3} {
  estimate_parasitics -global_routing -spef_file [file join $reports global_route.spef]
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner [file join $reports global_route_$corner.spef]
  }
  time_on_wires
  set setup [sta::worst_slack -max -scene slow]
  set hold [tcl::mathfunc::min {*}[lmap corner $::env(FLOW_CORNERS) {sta::worst_slack -min -scene $corner}]]
  puts [format "route: round %d starts at setup WNS %.1f ps, hold WNS %.1f ps" $round $setup $hold]
  if {$round > 1 && (($setup >= -5.0 && $hold >= -2.0) || $round == 3)} {
    break
  }

  # repair with the router following the changes
  # A second full global route in one session ranked its critical nets on slacks estimated
  # without the pins that the repair made (EST-0026), and its guides differed from run to run
  # (run 029). Without the ranking it still gave another route when the stage was started
  # another way, through make or with its log through tee (runs 029, 031 and 034). The
  # incremental route keeps every other net's guide and routes again only the nets that the
  # repair and legalisation changed, with the router's default ranking, and it repeated in each
  # way it was started (run 034).
  global_route -start_incremental
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose
  detailed_placement
  if {[catch {global_route -end_incremental \
      -congestion_report_file [file join $reports congestion_repair.rpt] -verbose} message]} {
    write_db [file join $reports global_route_failed.odb]
    error "route: global route after repair left overflow ($message), see congestion_repair.rpt"
  }
}
report_global_route $reports

# stop before detailed routing unless timing is nearly met
# The misses left are on a few long paths into the tiles, and the ECO repairs them on extracted
# parasitics. Setup on the routed top came out well above its global route: runs 013 and 014
# read -16 ps at global route and +34.7 and +47.0 ps at sign-off, so the setup floor is -40 ps.
check_global_slack -40.0 -10.0

# detailed route
route_detailed $reports

report_stage route
save_stage
