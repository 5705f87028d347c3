# Tile placement

source [file join $::env(FLOW_DIR) common stage.tcl]
open_stage
set block [ord::get_db_block]

# drop synthesis buffers, which timing-driven placement rebuilds
remove_buffers

# global placement
# Aim ten points above the utilization, to leave room for repair.
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
set density [expr {min(0.9, $utilization + 0.10)}]
puts [format "place: utilization %.3f, target density %.3f" $utilization $density]
global_placement -timing_driven -routability_driven -density $density \
  -pad_left 1 -pad_right 1

# scan chains
# Two chains of one clock domain, split at the median x: chain 0 holds the
# west half and runs from scan_in[0] at the west end, chain 1 the east half
# from scan_in[1] at the east end. Each snakes through columns of about
# 5 um, an even number of them, so both end at the north edge by their
# scan_out pins in the middle.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# order one chain's flops in a snake from one end of its range to the other
proc snake {flops from_west} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set x_min [lindex $xs 0]
  set x_max [lindex $xs end]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set columns [expr {max(2, 2 * round(($x_max - $x_min) / (10.0 * $units)))}]
  set width [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $flops {
      set index [expr {int(([lindex $flop 1] - $x_min) / $width)}]
      if {!$from_west} {
        set index [expr {$columns - 1 - $index}]
      }
      if {$index == $column} {
        lappend members $flop
      }
    }
    if {$column % 2 == 0} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -increasing -index 2 $members]
    }
    lappend ordered {*}[lmap flop $members {lindex $flop 0}]
  }
  return $ordered
}

# net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# stitch each chain and hand its last output to scan_out
# The RTL ties scan_out low: that tie cell is removed. SDFH has only QN, so
# every stage inverts.
set report [open [file join $::env(STAGE_REPORTS) scan_chains.txt] w]
foreach chain {0 1} {
  set order [snake [lindex $chains $chain] [expr {$chain == 0}]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts $report "chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  puts "place: chain $chain holds [llength $order] flops"
}
close $report

# port buffers and electrical repair
# The scan enable is held by case analysis, so buffer_ports and repair_design
# would leave its 3,568 loads on the bare port. Free it for these two steps,
# so that it gets a port buffer and a buffer tree like any other input. Its
# tree needs no speed, so buffers above BUFx4 are barred while it is built.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
set wide_buffers [get_lib_cells {*/BUFx5_* */BUFx6f_* */BUFx8_* */BUFx1*_* */BUFx24_*}]
set_dont_use $wide_buffers
repair_design
unset_dont_use $wide_buffers
set_case_analysis 0 [get_ports scan_en]
check_constrained
detailed_placement
estimate_parasitics -placement

# setup repair at the slow corner, with the constraints' OCV and uncertainty
repair_timing -setup -repair_tns 100 -verbose

# legal placement
detailed_placement
optimize_mirroring
check_legal
check_macros

# supplies of the new cells
global_connect
check_supplies
estimate_parasitics -placement

# worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > [file join $::env(STAGE_REPORTS) worst_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > [file join $::env(STAGE_REPORTS) worst_hold.rpt]

report_stage place
save_stage
