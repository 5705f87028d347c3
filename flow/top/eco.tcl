# Top timing repair on the routed database

source [file join $::env(FLOW_DIR) top top_stage.tcl]
source [file join $common_dir eco.tcl]
set ::clock_tree_built 1
open_top_stage
set_propagated_clock [all_clocks]
set reports $::env(STAGE_REPORTS)

# extracted parasitics at both corners
# They come from a session of their own (extract.tcl), since extraction drops the router's
# patches from the database, which this stage saves unchanged unless the repair needs more than
# swaps of flavour.
set spef [file join $reports routed.spef]
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] [file join $common_dir extract.tcl] \
  >@ stdout 2>@ stderr
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $spef
}
time_on_wires
set before [note_before_repair $reports]

# repair
# Setup keeps every buffer, since the hold buffers on the inputs are what
# holds their narrow window, and aims 3 ps above zero for the new routes.
# Hold keeps the flow's 5 ps where setup allows. The repairs work on the
# extracted parasitics alone, and the top is routed again afterwards.
repair_design
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose
legalize_new_cells $before

# count the changed instances
# A swap to the same cell of another flavour keeps the layout and the pins, so it needs no
# new routing. Every other change does.
lassign [count_changes $before] changed swapped
puts "eco: $swapped cells swapped to another flavour, $changed instances added, removed, resized or moved"

# route every signal net again
# The detailed router stopped on breaks (checkConnectivity) when only the changed nets lost their
# wires, so every signal wire goes and the whole top is routed again on the guides. With only
# swaps of flavour, the routed wires stay as they are.
if {$changed > 0} {
  global_route -congestion_report_file [file join $reports congestion_eco.rpt]
  route_again $reports
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

report_stage eco
save_stage
