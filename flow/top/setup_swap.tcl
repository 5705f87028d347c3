# Top setup repair on the routed database by threshold swaps alone

# The ECO routes every signal net again, and its new routes can take a few ps from a path that it
# left at its 3 ps aim (run 023: -3.2 ps into tile 3). This stage speeds the cells of such paths
# up to the faster flavour of the same layout, so the routes stay as they are and the parasitics
# with them. A swap stays only where every path through the cell, and through the drivers of its
# inputs, keeps its hold margin at both corners. Flops and clock cells are left alone, so that
# the clock arrivals and the port budgets counted from them stay as they are.

source [file join $::env(FLOW_DIR) top top_stage.tcl]
source [file join $common_dir eco.tcl]
set ::clock_tree_built 1
open_top_stage
set_propagated_clock [all_clocks]
set reports $::env(STAGE_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
extract_routed $reports swap

# margins, in ps
set setup_target 3.0
set hold_margin 5.0
set tolerance 0.01

# compare the layout of two masters
# Only routing and cut layers count, since the flavours differ in implant layers alone.
proc layout_of {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    lappend shapes [$mterm getName] [$mterm getSigType] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# the faster twin of a master, or NULL
proc faster_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $name -> base]} {
    return NULL
  }
  set twin [$::db findMaster ${base}L]
  if {$twin eq "NULL" || [layout_of $master] ne [layout_of $twin]} {
    return NULL
  }
  return $twin
}

# pins whose slack a swap can change: the cell's own and the drivers of its inputs
proc touched_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [sta::find_pin [$iterm getName]]
    if {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend pins [sta::find_pin [$other getName]]
        }
      }
    }
  }
  return $pins
}

# cells that keep their flavour
set kept [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    dict set kept [[$iterm getInst] getName] 1
  }
}

# report before
set hold_before [worst_hold]
set setup_before [sta::worst_slack -max -scene slow]
puts [format "swap: before, setup WNS %.1f ps at SS, hold WNS %.1f ps" $setup_before $hold_before]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]

# swap the cells of every path under the target, worst first
set swaps {}
set tried [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [expr {$setup_target - $tolerance}]]
  if {[llength $ends] == 0} {
    break
  }
  # the cells of every path first, by name, since a swap rebuilds the timing graph under the paths
  set names {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set kept_this_round 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $tried $name] || [dict exists $kept $name]} {
      continue
    }
    dict set tried $name 1
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    set twin [faster_twin $master]
    if {$twin eq "NULL"} {
      continue
    }
    set pins [touched_pins $inst]
    set before [lmap touched $pins {get_property $touched slack_min}]
    $inst swapMaster $twin
    set ok 1
    foreach touched $pins hold $before {
      if {[get_property $touched slack_min] < min($hold, $hold_margin) - $tolerance} {
        set ok 0
      }
    }
    if {$ok && ([sta::max_slew_violation_count] > $slew_before
                || [sta::max_capacitance_violation_count] > $capacitance_before)} {
      set ok 0
    }
    if {$ok} {
      lappend swaps [list $name [$master getName] [$twin getName]]
      incr kept_this_round
    } else {
      $inst swapMaster $master
    }
  }
  puts [format "swap: round %d, %d paths under %.1f ps, %d swaps kept, setup WNS %.1f ps" \
    $round [llength $ends] $setup_target $kept_this_round [sta::worst_slack -max -scene slow]]
  if {$kept_this_round == 0} {
    break
  }
}

# drivers of pins over their slew limit move to the faster flavour
# The ECO's new routes can leave a long wire over the limit at its load (run 023: two BUFx2
# drivers of 67 um wires gave 0.334 and 0.322 ns against 0.32). A faster driver of the same
# layout shortens the edge along the whole wire. The scan enable's case analysis is lifted for
# this step, since sign-off judges the slew of its net too.
proc slew_violators {} {
  set file [file join $::reports swap_slew.rpt]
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
unset_case_analysis [get_ports scan_en]
set slew_swaps 0
set slew_left {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend slew_left $name
    continue
  }
  set driver ""
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [$block findInst [get_full_name [get_cells -of_objects $other]]]
  }
  if {$driver eq "" || $driver eq "NULL" || [dict exists $kept [$driver getName]]} {
    lappend slew_left $name
    continue
  }
  set master [$driver getMaster]
  set twin [faster_twin $master]
  if {$twin eq "NULL"} {
    lappend slew_left $name
    continue
  }
  set count_before [sta::max_slew_violation_count]
  set pins [touched_pins $driver]
  set before [lmap touched $pins {get_property $touched slack_min}]
  $driver swapMaster $twin
  set ok [expr {[sta::max_slew_violation_count] < $count_before
                && [sta::max_capacitance_violation_count] <= $capacitance_before}]
  foreach touched $pins hold $before {
    if {[get_property $touched slack_min] < min($hold, $hold_margin) - $tolerance} {
      set ok 0
    }
  }
  if {$ok} {
    lappend swaps [list [$driver getName] [$master getName] [$twin getName]]
    incr slew_swaps
  } else {
    $driver swapMaster $master
    lappend slew_left $name
  }
}
set slew_after [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
time_on_wires
puts "swap: $slew_swaps drivers swapped for slew, $slew_after pins over their slew limit left ([join $slew_left {, }])"

# report after
set setup_after [sta::worst_slack -max -scene slow]
set hold_after [worst_hold]
set channel [open [file join $reports swaps.txt] w]
foreach swap $swaps {
  puts $channel [join $swap]
}
close $channel
puts [format "swap: %d cells swapped to the faster flavour; setup WNS %.1f -> %.1f ps at SS, hold WNS %.1f -> %.1f ps" \
  [llength $swaps] $setup_before $setup_after $hold_before $hold_after]
if {$hold_after < min($hold_before, $hold_margin) - $tolerance} {
  error "swap: hold fell from $hold_before to $hold_after ps"
}
if {$setup_after < min($setup_before, $setup_target) - $tolerance} {
  error "swap: setup fell from $setup_before to $setup_after ps"
}
report_stage swap
save_stage
