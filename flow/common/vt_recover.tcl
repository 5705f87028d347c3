# Threshold-voltage recovery on the routed database

source [file join $::env(FLOW_DIR) common vt_timing.tcl]
set reports $::env(STAGE_REPORTS)
set threads [ord::thread_count]

# thresholds from low to high
set vt_order {SL L R}

# run the shift-mode check on a database
# It runs in a session of its own, started from vt_shift_check.tcl, which
# starts no session itself. Returns the worst slacks per corner and the misses.
proc shift_check {database output baseline} {
  set settings [list VT_SHIFT_CHECK=$output STAGE_INPUT=$database STAGE_SDC=$::env(STAGE_SHIFT_SDC) \
    VT_SPEF=$::spef]
  if {$baseline ne ""} {
    lappend settings VT_SHIFT_BASELINE=$baseline
  }
  puts "vt: shift-mode check of $database"
  exec env {*}$settings openroad -no_init -no_splash -exit -threads $::threads \
    [file join $::common_dir vt_shift_check.tcl] > [file rootname $output].log 2>@1
  set result [dict create worst {} misses {}]
  set channel [open $output]
  foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
      worst {
        dict lappend result worst [lrange $line 1 3]
      }
      miss {
        dict lappend result misses [lrange $line 1 3]
      }
    }
  }
  close $channel
  return $result
}

# print the worst slacks of a mode
proc report_slacks {mode label worst} {
  foreach entry $worst {
    puts [format "vt: %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode [lindex $entry 0] $label \
      [lindex $entry 1] [lindex $entry 2]]
  }
}

# extract the routed database
# Extraction runs in a session of its own, since it drops the router's
# patches from the database in memory. The ECO stage's last SPEF can come
# from before its last reroute, so it is not used.
set spef [file join $reports vt_routed.spef]
exec env EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit -threads $threads \
  [file join $common_dir extract.tcl] >@ stdout 2>@ stderr
open_level $spef
set block [ord::get_db_block]
set db [ord::get_db]
report_stage vt_before

# count cells by threshold
proc vt_counts {block} {
  set counts [dict create R 0 L 0 SL 0 SRAM 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set suffix [vt_suffix [$master getName]]
    dict incr counts [expr {$suffix eq "" ? "other" : $suffix}]
  }
  return $counts
}

# report the mix and return whether it meets the limits
proc report_mix {label counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set slvt [expr {100.0 * [dict get $counts SL] / $total}]
  set rvt [expr {100.0 * [dict get $counts R] / $total}]
  set lvt [expr {100.0 * [dict get $counts L] / $total}]
  puts [format "vt: %s %d cells, RVT %.2f%%, LVT %.2f%%, SLVT %.2f%%, other %d" \
    $label $total $rvt $lvt $slvt [expr {[dict get $counts SRAM] + [dict get $counts other]}]]
  return [expr {$slvt <= 28.0 && $rvt >= 30.0}]
}
report_mix before [vt_counts $block]

# slacks and leakage before recovery
set func_before [endpoint_slacks]
report_slacks functional before [corner_slacks]
set slow_scene [sta::find_scene [lindex $::env(FLOW_CORNERS) 0]]
proc slow_leakage {} {
  set total 0.0
  foreach inst [$::block getInsts] {
    if {[vt_suffix [[$inst getMaster] getName]] ne ""} {
      set power [sta::instance_power [sta::find_instance [$inst getName]] $::slow_scene]
      set total [expr {$total + [lindex $power 2]}]
    }
  }
  return $total
}
set leakage_before [slow_leakage]
set shift_before [shift_check $::env(STAGE_INPUT) [file join $reports vt_shift_before.txt] ""]
report_slacks shift before [dict get $shift_before worst]

# compare the layout of two masters
# A swap keeps the routes only where size, site, pins and obstructions agree.
# The flavours differ in their threshold implant, which the LEF gives as
# obstructions on layers that carry no routing, so only routing and cut
# layers are compared.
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
set pairs [dict create]
proc same_layout {from to} {
  set key "[$from getName] [$to getName]"
  if {![dict exists $::pairs $key]} {
    dict set ::pairs $key [expr {[layout_of $from] eq [layout_of $to]}]
  }
  return [dict get $::pairs $key]
}

# cells that keep their threshold
# Clock cells and flops on the tree keep it so that the latency, and the port
# budgets counted from it, stay as they are. Cells on paths through a tile's
# pins keep it because flat timing reads those paths worse than either level
# alone. Cells on nets over a slew or capacitance limit keep it so that no
# such net gets worse.
set kept [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    dict set kept [[$iterm getInst] getName] clock
  }
}
if {[info exists ::env(TOP_TILE_LEF)]} {
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == egcf_tile"]]
  set boundary_sinks [get_pins $tile_pins -filter "direction == input"]
  set boundary_sources [get_pins $tile_pins -filter "direction == output"]
} else {
  set boundary_sinks [all_outputs]
  set boundary_sources [all_inputs -no_clocks]
}
foreach cell [concat [sta::get_fanin -to $boundary_sinks -flat -only_cells] \
                [sta::get_fanout -from $boundary_sources -flat -only_cells]] {
  set name [get_full_name $cell]
  if {![dict exists $kept $name]} {
    dict set kept $name boundary
  }
}
set electrical [file join $reports vt_electrical_before.rpt]
report_check_types -max_slew -max_capacitance -violators > $electrical
set channel [open $electrical]
set electrical [read $channel]
close $channel
foreach line [split $electrical "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    set pin [get_pins -quiet [lindex $line 0]]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        set name [pin_cell $load]
        if {$name ne "" && ![dict exists $kept $name]} {
          dict set kept $name electrical
        }
      }
    }
  }
}

# list the candidates, the most leaky first
set candidates {}
set reasons [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set suffix [vt_suffix [$master getName]]
  set rank [lsearch $vt_order $suffix]
  if {$rank < 0 || $rank == [llength $vt_order] - 1} {
    continue
  }
  if {[dict exists $kept [$inst getName]]} {
    dict incr reasons [dict get $kept [$inst getName]]
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr reasons dont_touch
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  lappend candidates [list $inst [lindex [sta::instance_power $cell $slow_scene] 2]]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "vt: [llength $candidates] candidates; kept: $reasons"

# pins whose slack a swap can change
# The cell's own pins carry every path through it, and the drivers of its
# inputs every path that its pin capacitance moves.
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

proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin slack_min] [get_property $pin slack_max]
  }
  return $slacks
}

# swap one cell and keep the swap if every touched path keeps its margins
proc try_swap {inst target} {
  global setup_margin hold_margin tolerance
  set source [$inst getMaster]
  set pins [touched_pins $inst]
  set before [pin_slacks $pins]
  $inst swapMaster $target
  foreach {hold_before setup_before} $before {hold setup} [pin_slacks $pins] {
    if {$setup < min($setup_before, $setup_margin) - $tolerance} {
      $inst swapMaster $source
      return setup
    }
    if {$hold < min($hold_before, $hold_margin) - $tolerance} {
      $inst swapMaster $source
      return hold
    }
  }
  return ok
}

# move each candidate to the highest threshold that its paths allow
# Electrical limits are checked once for each group of swaps. A group that
# adds a violation is undone and tried again a cell at a time.
set flavours [lmap flavour $vt_flavours {vt_tag $flavour}]
set swaps {}
set outcome [dict create]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
proc electrical_clean {} {
  return [expr {[sta::max_slew_violation_count] <= $::slew_before
                && [sta::max_capacitance_violation_count] <= $::capacitance_before}]
}
proc move_up {inst check_each} {
  global vt_order flavours db
  set name [[$inst getMaster] getName]
  set suffix [vt_suffix $name]
  set base [string range $name 0 end-[string length $suffix]]
  set result no_twin
  foreach target [lreverse [lrange $vt_order [expr {[lsearch $vt_order $suffix] + 1}] end]] {
    set master [$db findMaster $base$target]
    if {$target ni $flavours || $master eq "NULL"} {
      continue
    }
    if {![same_layout [$inst getMaster] $master]} {
      set result layout
      continue
    }
    set result [try_swap $inst $master]
    if {$result eq "ok" && $check_each && ![electrical_clean]} {
      $inst swapMaster [$db findMaster $name]
      set result electrical
    }
    if {$result eq "ok"} {
      return [list ok $name]
    }
  }
  return [list $result $name]
}
set group {}
set tried 0
set start [clock seconds]
foreach candidate $candidates {
  set inst [lindex $candidate 0]
  lassign [move_up $inst 0] result name
  dict incr outcome $result
  if {$result eq "ok"} {
    lappend group [list $inst $name]
  }
  incr tried
  if {[llength $group] >= 200 || $tried == [llength $candidates]} {
    if {![electrical_clean]} {
      puts "vt: a group of [llength $group] swaps breaks a slew or capacitance limit, trying it a cell at a time"
      foreach entry $group {
        [lindex $entry 0] swapMaster [$db findMaster [lindex $entry 1]]
        dict incr outcome ok -1
      }
      foreach entry $group {
        lassign [move_up [lindex $entry 0] 1] result name
        dict incr outcome $result
        if {$result eq "ok"} {
          lappend swaps [list [[lindex $entry 0] getName] $name]
        }
      }
    } else {
      foreach entry $group {
        lappend swaps [list [[lindex $entry 0] getName] [lindex $entry 1]]
      }
    }
    set group {}
  }
  if {$tried % 1000 == 0} {
    puts "vt: $tried of [llength $candidates] tried, [llength $swaps] swapped, [expr {[clock seconds] - $start}] s"
  }
}
puts "vt: every candidate tried in [expr {[clock seconds] - $start}] s: $outcome"

# print the endpoints that miss
proc report_misses {mode misses} {
  foreach miss [lrange $misses 0 9] {
    lassign $miss name kind
    puts "vt: $mode mode, [expr {$kind eq "min" ? "hold" : "setup"}] misses at $name"
  }
}

# undo the swaps on the paths to the endpoints that miss
proc undo_swaps {cells} {
  global swaps db
  set undone 0
  set kept_swaps {}
  foreach swap $swaps {
    lassign $swap name original
    if {$name in $cells} {
      [$::block findInst $name] swapMaster [$db findMaster $original]
      incr undone
    } else {
      lappend kept_swaps $swap
    }
  }
  set swaps $kept_swaps
  return $undone
}

# check every endpoint in both modes
# The swaps were judged path by path in the functional mode. The whole
# database is checked again in both modes, and swaps on a path that misses
# are undone until both modes pass. Every round undoes at least one swap or
# stops, so the rounds end.
set shift_database [file join $reports vt_shift_check.odb]
set clean 0
for {set round 1} {$round <= [llength $swaps] + 1} {incr round} {
  set misses [endpoint_misses $func_before [endpoint_slacks]]
  report_misses functional $misses
  set cells {}
  foreach miss $misses {
    lappend cells {*}[path_cells {*}$miss]
  }
  set undone [undo_swaps [lsort -unique $cells]]
  puts "vt: round $round, functional mode: [llength $misses] endpoints miss, $undone swaps undone"
  if {[llength $misses] > 0 && $undone == 0} {
    error "vt: functional misses that no swap explains"
  }
  if {[llength $misses] > 0} {
    continue
  }
  write_db $shift_database
  set shift_after [shift_check $shift_database [file join $reports vt_shift_after.txt] \
    [file join $reports vt_shift_before.txt]]
  file delete $shift_database
  report_misses shift [dict get $shift_after misses]
  set cells {}
  foreach miss [dict get $shift_after misses] {
    lappend cells {*}[lindex $miss 2]
  }
  set undone [undo_swaps [lsort -unique $cells]]
  puts "vt: round $round, shift mode: [llength [dict get $shift_after misses]] endpoints miss, $undone swaps undone"
  if {[llength [dict get $shift_after misses]] == 0} {
    set clean 1
    break
  }
  if {$undone == 0} {
    error "vt: shift-mode misses that no swap explains"
  }
}
if {!$clean} {
  error "vt: the rounds ended with endpoints that still miss"
}
report_slacks functional after [corner_slacks]
report_slacks shift after [dict get $shift_after worst]

# list the swaps
set channel [open [file join $reports vt_swaps.txt] w]
foreach swap $swaps {
  lassign $swap name original
  puts $channel "$name $original [[[$block findInst $name] getMaster] getName]"
}
close $channel
puts "vt: [llength $swaps] cells swapped, [dict size $pairs] master pairs compared by layout"

# hold the mix
set mix_after [report_mix after [vt_counts $block]]
puts [format "vt: leakage at SS %.3f uW before, %.3f uW after" [expr {$leakage_before * 1e6}] [expr {[slow_leakage] * 1e6}]]
if {!$mix_after} {
  error "vt: the mix misses the specification's limits after recovery"
}

# swaps keep every route
if {![design_is_routed]} {
  error "vt: some nets are not routed"
}
report_stage vt
save_stage
