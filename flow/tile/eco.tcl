# Tile timing repair on the routed database

source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $common_dir eco.tcl]
set ::clock_tree_built 1
open_stage
set reports $::env(STAGE_REPORTS)

# extracted parasitics at both corners
# The vias get the platform's resistances, which the technology LEF lacks.
# The kit has one set of extraction rules for both corners.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef [file join $reports routed.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $spef
}
time_on_wires
set before [note_before_repair $reports]

# repair
# Setup keeps every buffer, since the hold buffers on the inputs are what
# holds their narrow window, and aims 3 ps above zero for the new routes.
# Hold aims 8 ps above zero, since rerouting and extraction took 1.5 ps
# from it before, and flat timing needs 5 ps inside the tile. The global
# router follows the changes, so that the guides of the changed nets are new.
global_route -start_incremental
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 8 -repair_tns 100 -verbose
legalize_new_cells $before

# count the changed instances
lassign [count_changes $before] changed swapped
puts "eco: [expr {$changed + $swapped}] instances added, removed, resized or moved"

# route every signal net again
# The detailed router stopped on breaks (checkConnectivity) when only the
# changed nets lost their wires, so every signal wire goes, and it routes
# the whole tile on the guides, which takes about eight minutes.
global_route -end_incremental -congestion_report_file [file join $reports congestion_eco.rpt]
route_again $reports

# repair hold again on the new routes
# The full reroute moves wires that the repair timed, and took up to 10 ps
# of hold from it, so the tile is extracted again and, while hold reads
# under 5 ps, repaired and routed once more, at most twice.
foreach round {1 2} {
  extract_routed $reports eco_round$round
  set hold [worst_hold]
  puts [format "eco: hold WNS %.1f ps, setup WNS %.1f ps after routing" $hold [sta::worst_slack -max -scene slow]]
  if {$hold >= 5} {
    break
  }
  set before [instance_places]
  global_route -start_incremental
  repair_timing -hold -hold_margin 8 -repair_tns 100 -verbose
  legalize_new_cells $before
  lassign [count_changes $before] changed swapped
  puts "eco: round $round changed [expr {$changed + $swapped}] instances"
  global_route -end_incremental -congestion_report_file [file join $reports congestion_eco$round.rpt]
  route_again $reports
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

report_stage eco
save_stage
