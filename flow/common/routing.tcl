# Routing procedures

# global route with a quarter of each layer held back for the detailed router
proc route_global {reports} {
  set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) 0.25
  pin_access
  if {[catch {global_route -congestion_report_file [file join $reports congestion.rpt] -verbose} message]} {
    write_db [file join $reports global_route_failed.odb]
    error "route: global route left overflow ($message), see congestion.rpt"
  }
  estimate_parasitics -global_routing
  time_on_wires
  report_stage global_route
}

# check and report the repaired design on its new global route
proc report_global_route {reports} {
  global_connect
  check_legal
  check_supplies
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $reports worst_setup_global.rpt]
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [file join $reports worst_hold_global.rpt]
  report_stage global_route_repaired
  write_db [file join $reports global_route.odb]
}

# fail when setup or hold at global route is beyond its floor
proc check_global_slack {setup_floor hold_floor} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [tcl::mathfunc::min [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
  puts [format "route: at global route setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    error [format "route: at global route setup WNS %.1f ps and hold WNS %.1f ps, beyond %.1f and %.1f" \
      $setup $hold $setup_floor $hold_floor]
  }
}

# count the violations in a detailed router's report
proc drc_violations {file} {
  set violations 0
  if {[file exists $file]} {
    set channel [open $file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $violations
}

# detailed route on the layers that set_routing_layers gave, then violations and antennas
proc route_detailed {reports} {
  detailed_route -output_drc [file join $reports route_drc.rpt] -output_maze [file join $reports maze.log] \
    -verbose 1
  puts "route: [drc_violations [file join $reports route_drc.rpt]] violations after detailed route"
  check_antennas -report_file [file join $reports antennas.rpt]
  if {![design_is_routed]} {
    error "route: some nets are not routed"
  }
}
