# Top ECO: repair on the rerouted top, with incremental routing of the nets it changes

# A full reroute moves every wire that the first repair was timed on. Run 024's reroute took
# 5.2 ps of hold from a register-file input (-0.2 ps at FF after a 5 ps margin), 22 ps of setup,
# and left four pins over their slew limit on wires longer than the estimates. This round
# extracts the new routes, repairs what misses, and routes again only the nets whose pins
# changed, so every other net keeps the wire it was timed on.

# each signal net's pins, by name
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# signal nets whose pins changed, or whose instances moved or changed master
proc changed_nets {pins_before places_before} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name]
        && [dict get $places_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# setup at SS, hold at both corners and the pins over their slew limit, scan enable's net included
proc routed_misses {} {
  unset_case_analysis [get_ports scan_en]
  set slews [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return [list [sta::worst_slack -max -scene slow] [worst_hold] $slews]
}

# pins over their slew limit, from the checker's report
proc slew_violators {reports} {
  set file [file join $reports eco_slew.rpt]
  report_check_types -max_slew -violators -digits 1 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set violators {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend violators [lindex $line 0]
    }
  }
  return $violators
}

# stronger cells of the same function and flavour, smallest first
# ASAP7 names a cell's drive after an x (BUFx2, BUFx4f): the same stem and flavour with another
# drive is the same function with the same pins. The flow's excluded cells stay out.
proc stronger_cells {master} {
  set name [$master getName]
  if {![regexp {^(.*?)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $name -> stem flavour]} {
    return {}
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    return {}
  }
  set area [get_property $cell area]
  set candidates {}
  foreach other [get_lib_cells -quiet */${stem}x*$flavour] {
    set other_name [get_name $other]
    if {![regexp "^${stem}x\[0-9\]+f?${flavour}\$" $other_name]
        || [get_property $other area] <= $area || [dict exists $candidates $other_name]} {
      continue
    }
    set excluded 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $other_name]} {
        set excluded 1
      }
    }
    if {!$excluded && [[ord::get_db] findMaster $other_name] ne "NULL"} {
      dict set candidates $other_name [get_property $other area]
    }
  }
  return [dict keys [lsort -real -index 1 -stride 2 $candidates]]
}

# drivers of pins over their slew limit move to the next stronger size that brings the pin
# under its limit, while no other pin goes over its slew or capacitance limit
# The resizer's slew repair buffers by its own wire estimate, which left four scan-enable pins
# of run 024 over the limit (BUFx2 drivers on long routed wires, 322 to 350 ps at SS against
# 320). The extracted wire is what the size is chosen on here. Returns the pins left over.
proc upsize_slew_drivers {reports} {
  set block [ord::get_db_block]
  set left {}
  foreach name [slew_violators $reports] {
    set pin [get_pins -quiet $name]
    set driver ""
    if {$pin ne ""} {
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set driver [$block findInst [get_full_name [get_cells -of_objects $other]]]
      }
    }
    if {$driver eq "" || $driver eq "NULL" || [$driver isDoNotTouch]} {
      lappend left $name
      continue
    }
    if {[lsearch -exact [slew_violators $reports] $name] < 0} {
      continue
    }
    set master [$driver getMaster]
    set slews_before [sta::max_slew_violation_count]
    set capacitance_before [sta::max_capacitance_violation_count]
    set chosen ""
    foreach size [stronger_cells $master] {
      $driver swapMaster [[ord::get_db] findMaster $size]
      if {[sta::max_slew_violation_count] < $slews_before
          && [sta::max_capacitance_violation_count] <= $capacitance_before
          && [lsearch -exact [slew_violators $reports] $name] < 0} {
        set chosen $size
        break
      }
    }
    if {$chosen eq ""} {
      $driver swapMaster $master
      lappend left $name
    } else {
      puts "eco: [$driver getName] [$master getName] -> $chosen for the slew at $name"
    }
  }
  return $left
}

# a buffer halfway along each wire whose load stays over its slew limit with the strongest driver
# A wire of 120 um on M2 to M4 gave a BUFx12f driver's load 350 ps at SS (run 024, scan enable):
# the wire's own resistance sets that edge, so only a repeater on it helps. The repeater goes
# halfway between the driver and the load and drives that load alone; legalisation takes it to
# the nearest free row site, which is never over a macro. Returns the pins left over.
proc split_slew_wires {reports pins buffer} {
  set left {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [lsearch -exact [slew_violators $reports] $name] < 0} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      lappend left $name
      continue
    }
    set from [[sta::sta_to_db_pin $driver] getAvgXY]
    set to [[sta::sta_to_db_pin $pin] getAvgXY]
    set x [microns [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    set y [microns [expr {([lindex $from 2] + [lindex $to 2]) / 2}]]
    set index [incr ::eco_slew_buffers]
    insert_buffer -net $net -load_pins $pin -buffer_cell $buffer -location [list $x $y] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    puts [format "eco: %s at (%.1f, %.1f) drives %s" $buffer $x $y $name]
    if {[lsearch -exact [slew_violators $reports] $name] >= 0} {
      lappend left $name
    }
  }
  return $left
}

set eco_slew_buffers 0

# extract the routed top and time it, with a placement estimate on any net without a wire
proc time_routed {reports name} {
  estimate_parasitics -placement
  extract_routed $reports $name
  lassign [routed_misses] setup hold slews
  puts [format "eco: %s: setup WNS %.1f ps at SS, hold WNS %.1f ps, %d pins over their slew limit" \
    $name $setup $hold $slews]
  return [list $setup $hold $slews]
}

# one repair round on the routed top
# The repair aims as the first round does (setup 3 ps, hold 5 ps above zero, slew 20% in hand).
# Its changes are placed among locked cells, the global route follows them incrementally, and
# the detailed router routes the nets that lost their wires. Returns the changed nets' count.
proc repair_routed_round {reports round} {
  lassign [time_routed $reports eco_round${round}_before] setup hold slews
  if {$setup >= 0.0 && $hold >= 0.0 && $slews == 0} {
    puts "eco: round $round not needed"
    return 0
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $reports worst_setup_round${round}.rpt]
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $reports worst_hold_round${round}.rpt]
  set places [instance_places]
  set pins [net_pins]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set left [upsize_slew_drivers $reports]
  if {[llength $left] > 0} {
    set left [split_slew_wires $reports $left BUFx6f_ASAP7_75t_R]
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $left] > 0} {
    puts "eco: round $round leaves [llength $left] pins over their slew limit: [join $left {, }]"
  }
  repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose
  legalize_new_cells $places
  set nets [changed_nets $pins $places]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file [file join $reports congestion_round${round}.rpt]
  puts "eco: round $round routes [llength $nets] changed nets again"
  # The detailed router can stop on a pin without access on a net that the round did not
  # touch (DRT-1231); the whole top is then routed again on its guides.
  if {[catch {detailed_route -output_drc [file join $reports eco_round${round}_drc.rpt] -verbose 1} message]} {
    puts "eco: round $round: the detailed router stopped ($message); every signal net is routed again"
    route_again $reports
  }
  puts "eco: round $round: [drc_violations [file join $reports eco_round${round}_drc.rpt]] violations after detailed route"
  if {![design_is_routed]} {
    error "eco: round $round left nets unrouted"
  }
  return [llength $nets]
}
