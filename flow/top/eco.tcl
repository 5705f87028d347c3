# Top timing repair on the routed database

source [file join $::env(FLOW_DIR) top top_stage.tcl]
source [file join $common_dir eco.tcl]
source [file join $top_flow_dir eco_round.tcl]
set ::clock_tree_built 1
open_top_stage
set_propagated_clock [all_clocks]
set reports $::env(STAGE_REPORTS)

# extracted parasitics at both corners
# They come from a session of their own (extract.tcl), since extraction drops the router's
# patches from the database, which this stage saves unchanged unless the repair needs more than
# swaps of flavour.
# Every net first gets a placement estimate, which the SPEF then replaces (run 023: the same
# slack with and without it). A net that the repair makes or changes keeps an estimate; without
# one it was timed with no wire (EST-0027), and run 023's first ECO added a BUFx2 on a 40 fF
# wire into tile 3 that read -42 ps once routed.
estimate_parasitics -placement
set spef [file join $reports routed.spef]
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] [file join $common_dir extract.tcl] \
  >@ stdout 2>@ stderr
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $spef
}
time_on_wires

# hold into the tiles with the models' error in hand
# The tile's FF model read 5.2 ps more hold than the flat netlist on the worst paths into tile 7
# (run 021: +3.2 ps here, -2.0 ps flat), so the repair sees 6 ps more hold uncertainty at the
# tiles' clock pins. Only this session adds it; the constraints stay as they are.
# A pin's own uncertainty replaces the clock's at both checks: set for hold alone, it left
# setup into the tiles with none, and run 024's ECO aimed 27 ps short there (+5.0 ps in this
# session, -22.0 ps with the constraints). So the pins get the constraints' setup figure too.
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == egcf_tile"] -filter "name == core_clk"]
set channel [open $::env(STAGE_SDC)]
set constraints [read $channel]
close $channel
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $constraints -> setup_uncertainty]} {
  error "eco: no setup uncertainty in $::env(STAGE_SDC)"
}
set_clock_uncertainty -setup $setup_uncertainty $tile_clock_pins
set_clock_uncertainty -hold 14 $tile_clock_pins
set before [note_before_repair $reports]

# repair
# Slew keeps the route stage's 20% margin, since every signal net is routed again below. The
# case analysis keeps repair off the scan enable's net, as after placement, so it is lifted for
# this step: run 021's scan enable repeaters read up to 0.345 ns at sign-off against 0.32 ns.
# Setup keeps every buffer, since the hold buffers on the inputs are what
# holds their narrow window, and aims 3 ps above zero for the new routes.
# Hold keeps the flow's 5 ps where setup allows. The repairs work on the
# extracted parasitics, with estimates on the nets they make, and the top is
# routed again afterwards.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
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

# repair again on the new routes
# At most two rounds, each on a new extraction, each routing only the nets it changed
# (eco_round.tcl). A round that finds setup, hold and slew met changes nothing.
if {$changed > 0} {
  foreach round {1 2} {
    if {[repair_routed_round $reports $round] == 0} {
      break
    }
  }
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

report_stage eco
save_stage
