# Stage procedures

set common_dir [file normalize [file dirname [info script]]]
source [file join $common_dir platform.tcl]
source [file join $common_dir checks.tcl]

# read the previous stage's database, its timing views and constraints
proc open_stage {} {
  puts "stage: reading $::env(STAGE_INPUT)"
  read_db $::env(STAGE_INPUT)
  read_missing_cell_views
  read_timing_views $::env(FLOW_CORNERS)
  set_dont_use $::dont_use_cells

  # once the tree is built, clocks are propagated and the port budgets
  # follow its mean arrival
  if {[info exists ::env(STAGE_CLOCK_TREE)] && $::env(STAGE_CLOCK_TREE) eq "built"} {
    set ::clock_tree_built 1
  }
  read_constraints $::env(STAGE_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_parasitics
}

# read the constraints again once the wires are timed
# The port budgets count from the register that at_mean_arrival picks at
# the mean clock arrival, and it picks from the wires timed when the SDC is
# read. Read before any wire, it picked a register 27 ps early, and the
# input hold repair then buffered some 300 inputs that met their budget.
proc time_on_wires {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_constraints $::env(STAGE_SDC)
    set_propagated_clock [all_clocks]
  }
}

# wire parasitics and the routing layers that estimates use
proc set_parasitics {} {
  source [file join $::common_dir rc.tcl]
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
}

# write the stage's database, whole or not at all
proc save_stage {} {
  set partial $::env(STAGE_OUTPUT).partial
  write_db $partial
  file rename -force $partial $::env(STAGE_OUTPUT)
  puts "stage: wrote $::env(STAGE_OUTPUT)"
}

# write a report of the stage's timing, area and cells
proc report_stage {name} {
  set file [file join $::env(STAGE_REPORTS) $name.rpt]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

  # count cells and area by role
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]

  # worst slacks at each corner
  set lines {}
  lappend lines [format "cells %d, area %.1f um2, taps %d (%.1f um2)" $cells $cell_area $taps $tap_area]
  lappend lines [format "core %.1f um2, utilization %.1f%%" $core_area $utilization]
  foreach corner $::env(FLOW_CORNERS) {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
      $corner $setup $tns $hold]
  }
  set channel [open $file w]
  foreach line $lines {
    puts "stage: $line"
    puts $channel $line
  }
  close $channel
}
