# Layout queries shared by the floorplan scripts

# read the level's database
proc open_level {} {
  foreach name {LEVEL DB} {
    if {![info exists ::env($name)]} {
      puts "FAIL: $name is not set"
      exit 2
    }
  }
  if {[lsearch {egcf_tile egcf_top} $::env(LEVEL)] < 0} {
    puts "FAIL: LEVEL must be egcf_tile or egcf_top, not $::env(LEVEL)"
    exit 2
  }
  if {![file readable $::env(DB)]} {
    puts "FAIL: cannot read $::env(DB)"
    exit 2
  }
  puts "reading $::env(DB) as $::env(LEVEL)"
  read_db $::env(DB)
  return [ord::get_db_block]
}

# sort an instance into macro, fill, tap or cell
# Decap cells are CORE SPACER in the kit's LEF, so they count as fill.
proc cell_role {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller]} {
    return fill
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  return cell
}

# convert database units to microns
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# measure the exact area of a union of rectangles {xlo ylo xhi yhi} inside a window
proc union_area {rects window} {
  lassign $window wxlo wylo wxhi wyhi
  set xs [list $wxlo $wxhi]
  set ys [list $wylo $wyhi]
  set clipped {}
  foreach rect $rects {
    lassign $rect xlo ylo xhi yhi
    set xlo [expr {max($xlo, $wxlo)}]
    set ylo [expr {max($ylo, $wylo)}]
    set xhi [expr {min($xhi, $wxhi)}]
    set yhi [expr {min($yhi, $wyhi)}]
    if {$xlo >= $xhi || $ylo >= $yhi} {
      continue
    }
    lappend clipped [list $xlo $ylo $xhi $yhi]
    lappend xs $xlo $xhi
    lappend ys $ylo $yhi
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set xm [expr {($x0 + $x1) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set ym [expr {($y0 + $y1) / 2.0}]
      foreach rect $clipped {
        lassign $rect xlo ylo xhi yhi
        if {$xm > $xlo && $xm < $xhi && $ym > $ylo && $ym < $yhi} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# turn a database box into a rectangle
proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# find the northeast keep-out, a quarter of the die width by a third of its height
proc keepout_rect {block} {
  lassign [box_rect [$block getDieArea]] xlo ylo xhi yhi
  set width [expr {$xhi - $xlo}]
  set height [expr {$yhi - $ylo}]
  return [list [expr {$xhi - $width / 4.0}] [expr {$yhi - $height / 3.0}] $xhi $yhi]
}

# test whether two rectangles share area
proc overlaps {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  return [expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}]
}

# count and print a failed item
proc fail_item {message} {
  incr ::failures
  puts "  FAIL $message"
}

# measure standard cells and taps over the core less macros, blockages and keep-out
# Taps count because the outline is sized with them, fill and decap do not.
proc measure_utilization {block} {
  set figures [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0 cell_count 0 tap_count 0 fill_count 0 macro_count 0]
  set blocked {}
  foreach inst [$block getInsts] {
    set role [cell_role $inst]
    set master [$inst getMaster]
    dict set figures $role [expr {[dict get $figures $role] + [$master getWidth] * double([$master getHeight])}]
    dict incr figures ${role}_count
    if {$role eq "macro"} {
      set rect [box_rect [$inst getBBox]]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lassign $rect xlo ylo xhi yhi
        set rect [list [expr {$xlo - [$halo xMin]}] [expr {$ylo - [$halo yMin]}] \
                       [expr {$xhi + [$halo xMax]}] [expr {$yhi + [$halo yMax]}]]
      }
      lappend blocked $rect
    }
  }
  foreach blockage [$block getBlockages] {
    lappend blocked [box_rect [$blockage getBBox]]
  }
  if {$::env(LEVEL) eq "egcf_top"} {
    lappend blocked [keepout_rect $block]
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  foreach role {cell tap fill macro} {
    dict set figures $role [expr {[dict get $figures $role] / $dbu2}]
  }
  set core [expr {[[$block getCoreArea] area] / $dbu2}]
  set removed [expr {[union_area $blocked [box_rect [$block getCoreArea]]] / $dbu2}]
  set free [expr {$core - $removed}]
  dict set figures core $core
  dict set figures blocked $removed
  dict set figures free $free
  if {$free > 0} {
    dict set figures percent [expr {100.0 * ([dict get $figures cell] + [dict get $figures tap]) / $free}]
    dict set figures percent_without_taps [expr {100.0 * [dict get $figures cell] / $free}]
  } else {
    dict set figures percent inf
    dict set figures percent_without_taps inf
  }
  return $figures
}

# classify a storage cell by its master
proc flop_kind {master_name} {
  if {[regexp {^SDFH} $master_name]} {
    return scan
  }
  if {[regexp {^DFFASRHQN} $master_name]} {
    return async
  }
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    return plain
  }
  return ""
}

# recognise the buffers and inverters that scan and clock tracing pass through
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# find the instance pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# find the port that drives a net, through repeaters and, for clocks, clock gates
proc root_port {net through_gates} {
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return "(unconnected)"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "(undriven [$net getName])"
    }
    set inst [$driver getInst]
    if {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return "(logic [$inst getName])"
    }
  }
  return "(too deep)"
}

# collect the scan inputs, macro scan inputs and scan output ports that a net reaches through repeaters
# Each sink comes with the number of inverters on its way.
proc scan_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $iterm $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list macro $iterm $inversions]
      } elseif {[is_repeater $inst]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue [list $next [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
  }
  return $sinks
}

# follow one chain from its scan input port
# Returns a dict: the end port (or what stopped the trace), the flops and macros in order, the
# macro pins entered, and the inverters passed outside the flops.
proc trace_chain {port} {
  set net [$port getNet]
  set chain [dict create end "" members {} macro_pins {} inversions 0]
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} {
      dict set chain end "(open after [llength [dict get $chain members]])"
      return $chain
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      dict set chain end "([llength $sinks] scan loads on [$net getName])"
      return $chain
    }
    lassign [lindex $sinks 0] kind object inversions
    dict incr chain inversions $inversions
    if {$kind eq "port"} {
      dict set chain end [$object getName]
      return $chain
    }
    set inst [$object getInst]
    if {[dict exists $visited [$inst getName]]} {
      dict set chain end "(loop at [$inst getName])"
      return $chain
    }
    dict set visited [$inst getName] 1
    dict lappend chain members $inst
    if {$kind eq "flop"} {
      set net [[$inst findITerm QN] getNet]
    } else {
      set pin [[$object getMTerm] getName]
      dict lappend chain macro_pins $pin
      regsub {^scan_in} $pin scan_out output
      set net [[$inst findITerm $output] getNet]
    }
  }
}

# add unplaced buffers of the core's whole area, for self-tests
proc crowd {block} {
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set extra [expr {[[$block getCoreArea] area] / [$buffer getArea]}]
  puts "damage: adding $extra unplaced BUFx2 cells"
  for {set i 0} {$i < $extra} {incr i} {
    odb::dbInst_create $block $buffer "damage_buffer_$i"
  }
}

# run this script again on the input and on damaged copies of it
# Each damage is made in the child's memory only. The child must pass on the input and
# fail on each damage with its own FAIL line and exit code 1. A damage given as a pair
# {name text} must also fail on an item that contains the text, so that the rule meant for
# it is the one that catches it. SELF_TEST_JOBS children run at once.
proc self_test {script damages} {
  unset -nocomplain ::env(SELF_TEST)

  # refuse to nest
  # A child that still saw SELF_TEST would start children of its own without end.
  if {[info exists ::env(SELF_TEST_CHILD)]} {
    puts "self-test FAIL: a self-test child was asked to run the self-test"
    exit 2
  }
  set ::env(SELF_TEST_CHILD) 1

  # start the children, a few at a time
  set jobs [expr {[info exists ::env(SELF_TEST_JOBS)] ? max(1, $::env(SELF_TEST_JOBS)) : 1}]
  set ::self_test(queue) [linsert $damages 0 none]
  set ::self_test(running) 0
  set ::self_test(wrong) 0
  puts "self-test: [llength $::self_test(queue)] runs of [file tail $script], $jobs at a time"
  while {$::self_test(running) < $jobs && [llength $::self_test(queue)] > 0} {
    self_test_start $script
  }
  while {$::self_test(running) > 0} {
    vwait ::self_test(running)
  }
  if {$::self_test(wrong) > 0} {
    puts "self-test FAIL: $::self_test(wrong) runs gave the wrong verdict"
    exit 1
  }
  puts "self-test PASS: the input passes and every damaged copy fails"
  exit 0
}

# start the next self-test child
proc self_test_start {script} {
  set item [lindex $::self_test(queue) 0]
  set ::self_test(queue) [lrange $::self_test(queue) 1 end]
  set ::env(DAMAGE) [lindex $item 0]
  set channel [open [list | openroad -no_splash -exit $script 2>@1] r]
  fconfigure $channel -blocking 0
  set ::self_test(output,$channel) ""
  fileevent $channel readable [list self_test_read $script $channel $item]
  incr ::self_test(running)
}

# collect a child's output, then judge it and start the next one
proc self_test_read {script channel item} {
  append ::self_test(output,$channel) [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set code 0
  if {[catch {close $channel} message options]} {
    lassign [dict get $options -errorcode] kind pid code
    if {$kind ne "CHILDSTATUS"} {
      set code -1
    }
  }
  set output $::self_test(output,$channel)
  unset ::self_test(output,$channel)
  lassign $item damage text
  set lines [split $output "\n"]
  set verdict [lindex [lsearch -all -inline -regexp $lines { (PASS|FAIL)}] end]
  set caught ""
  foreach line $lines {
    if {$text ne "" && [string match "  FAIL *" $line] && [string first $text $line] >= 0} {
      set caught [string trim $line]
      break
    }
  }
  if {$damage eq "none"} {
    set right [expr {$code == 0 && [string match "* PASS*" $verdict]}]
  } else {
    set right [expr {$code == 1 && [string match "* FAIL*" $verdict] && ($text eq "" || $caught ne "")}]
  }
  set report [format "self-test %-5s damage %s: exit %s, %s" [expr {$right ? "ok" : "WRONG"}] $damage $code $verdict]
  if {$caught ne ""} {
    append report "\n    caught by: $caught"
  }
  if {!$right} {
    if {$text ne "" && $caught eq ""} {
      append report "\n    no FAIL item contains '$text'"
    }
    append report "\n$output"
    incr ::self_test(wrong)
  }
  puts $report
  flush stdout
  if {[llength $::self_test(queue)] > 0} {
    self_test_start $script
  }
  incr ::self_test(running) -1
}
