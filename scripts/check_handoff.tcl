# Hand-off view checks

set views [file normalize $::env(CHECK_VIEWS)]
set design $::env(CHECK_DESIGN)
set source $::env(CHECK_SOURCE)
set checked [list $design.v $design.lef ${design}_ss.lib ${design}_tt.lib ${design}_ff.lib ${design}_vt.rpt]

# doctor copies of the views, and expect the check to fail on each
# Every case changes one file of a copy. The clean copy must pass first.
if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) eq "1"} {
  # take the abstract's size, for a shrunk outline and a shape at its northeast corner
  set channel [open [file join $views $design.lef]]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $channel] -> width height
  close $channel
  set shrunk [format "SIZE %.3f BY" [expr {$width - 1.0}]]
  set intruder [format "  OBS\n    LAYER M3 ;\n     RECT %.3f %.3f %.3f %.3f ;\n" \
    [expr {$width - 2.0}] [expr {$height - 2.0}] [expr {$width - 1.0}] [expr {$height - 1.0}]]

  # name, doctored file, pattern, replacement, expected failure
  set cases [list \
    [list clean {} {} {} {}] \
    [list corner_trap ${design}_ff.lib {library\s*\(\s*\S+_ss\s*\)} "library (${design}_ff)" clock-to-output] \
    [list typical_trap ${design}_tt.lib {library\s*\(\s*\S+_ss\s*\)} "library (${design}_tt)" clock-to-output] \
    [list vt_report ${design}_vt.rpt {vt_core PASS: core} {vt_core FAIL: core} threshold-voltage] \
    [list direction $design.lef {PIN tob_valid\n    DIRECTION OUTPUT} "PIN tob_valid\n    DIRECTION INPUT" direction] \
    [list size $design.lef {SIZE ([0-9.]+) BY} $shrunk size] \
    [list keepout $design.lef {  OBS\n} $intruder keep-out] \
    [list missing_pin ${design}_ss.lib {pin\("tob_frame"\)} {pin("tob_frame_spare")} tob_frame]]
  set script [file normalize [info script]]
  set missed 0
  foreach case $cases {
    lassign $case name file pattern replacement want
    set copy [file join $views self_test $name]
    file delete -force $copy
    file mkdir $copy
    foreach view $checked {
      file copy [file join $views $view] $copy
    }

    # the corner traps copy the slow model over the fast or the typical one
    if {$name in {corner_trap typical_trap}} {
      file copy -force [file join $views ${design}_ss.lib] [file join $copy $file]
    }
    if {$file ne ""} {
      set path [file join $copy $file]
      set channel [open $path]
      set text [read $channel]
      close $channel
      if {![regsub $pattern $text $replacement text]} {
        error "self-test: $name: no match for $pattern in $file"
      }
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }

    # run the check on the copy
    set ::env(CHECK_VIEWS) $copy
    unset ::env(SELF_TEST)
    set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit $script 2>@1} log]
    set ::env(SELF_TEST) 1
    set channel [open [file join $copy check.log] w]
    puts $channel $log
    close $channel
    set reasons [lsearch -all -inline [split $log \n] "check: FAIL*"]
    if {$want eq ""} {
      set caught [expr {!$failed}]
      puts [format "self-test: %-12s %s" $name [expr {$caught ? "passes" : "FAILS, but must pass"}]]
    } else {
      set caught [expr {$failed && [llength [lsearch -all $reasons "*$want*"]] > 0}]
      puts [format "self-test: %-12s %s" $name [expr {$caught ? "fails as it must" : "NOT CAUGHT"}]]
    }
    foreach reason [lrange $reasons 0 2] {
      puts "  $reason"
    }
    if {!$caught} {
      incr missed
    }
  }
  if {$missed > 0} {
    error "self-test: $missed cases went wrong"
  }
  puts "self-test: the check passes the clean copy and fails every doctored one"
  exit 0
}

set failures 0

# count a failed item
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# read the netlist's ports
# The top is flat, so its module is the only one and declares every port before its wires.
set ports [dict create]
set channel [open [file join $views $design.v]]
set in_module 0
while {[gets $channel line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
  if {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $channel
if {[dict size $ports] == 0} {
  error "check: no ports of $design found in $design.v"
}
puts "check: netlist has [dict size $ports] port bits"

# read the die and the keep-out from the source database
# The keep-out is the hard placement blockage at the die's northeast corner, and the layers on
# which a routing obstruction covers the same box must stay free in the abstract too.
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $source
set source_block [[$source_db getChip] getBlock]
set source_units [$source_block getDbUnitsPerMicron]
set die [$source_block getDieArea]
set die_width [expr {double([$die dx]) / $source_units}]
set die_height [expr {double([$die dy]) / $source_units}]
set keepout {}
foreach blockage [$source_block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $source_units}}]
  }
}
set keepout_layers {}
foreach obstruction [$source_block getObstructions] {
  set box [$obstruction getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $source_units}}]
  if {$corners eq $keepout} {
    lappend keepout_layers [[$box getTechLayer] getName]
  }
}
puts [format "check: die %.3f x %.3f um, keep-out on %s" $die_width $die_height [join $keepout_layers]]

# read the abstract
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef [file join $views $design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check: $design.lef has no macro $design"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# compare the abstract's size with the die
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail [format "LEF size %.3f x %.3f um differs from the die, %.3f x %.3f um" $width $height $die_width $die_height]
} else {
  puts [format "check: LEF size %.3f x %.3f um equals the die" $width $height]
}

# compare the abstract's pins with the netlist's ports
set lef_directions [dict create INPUT input OUTPUT output INOUT inout]
set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  dict set lef_pins $name [dict get $lef_directions [$mterm getIoType]]
}
set bad 0
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} {
    fail "netlist port $name is no pin of the LEF"
    incr bad
  } elseif {[dict get $lef_pins $name] ne $direction} {
    fail "LEF pin $name has direction [dict get $lef_pins $name], the netlist $direction"
    incr bad
  }
}
dict for {name direction} $lef_pins {
  if {![dict exists $ports $name]} {
    fail "LEF pin $name is no port of the netlist"
    incr bad
  }
}
if {[llength $supplies] < 2} {
  fail "LEF has supply pins [list $supplies], and needs a power and a ground pin"
  incr bad
}
if {$bad == 0} {
  puts "check: LEF has every port with its direction, and supply pins [join $supplies]"
}

# check that nothing of the abstract enters the keep-out on its free layers
set shapes {}
foreach box [$master getObstructions] {
  lappend shapes obstruction $box
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes "pin [$mterm getName]" $box
    }
  }
}
set intruders 0
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach {owner box} $shapes {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} {
    continue
  }
  set x0 [expr {double([$box xMin]) / $units}]
  set y0 [expr {double([$box yMin]) / $units}]
  set x1 [expr {double([$box xMax]) / $units}]
  set y1 [expr {double([$box yMax]) / $units}]
  if {$x0 < $keepout_x1 && $keepout_x0 < $x1 && $y0 < $keepout_y1 && $keepout_y0 < $y1} {
    if {$intruders < 5} {
      fail [format "LEF %s on %s (%.3f %.3f) (%.3f %.3f) enters the keep-out" $owner [$layer getName] $x0 $y0 $x1 $y1]
    }
    incr intruders
  }
}
if {$keepout eq ""} {
  fail "the source database has no keep-out blockage at the die's northeast corner"
} elseif {$intruders > 0} {
  fail "$intruders LEF shapes enter the keep-out"
} else {
  puts "check: no LEF shape enters the keep-out on [llength $keepout_layers] layers"
}

# read the threshold-voltage report
# It is the output of scripts/vt_core.tcl for the whole core, which ends on its verdict.
set channel [open [file join $views ${design}_vt.rpt]]
set vt_report [read $channel]
close $channel
if {![regexp -line {^vt_core PASS: core$} $vt_report]} {
  fail "the threshold-voltage report ${design}_vt.rpt does not end on vt_core PASS"
} elseif {![regexp -line {^\s*core cells\s+after\s+(\d+)} $vt_report -> core_cells]} {
  fail "the threshold-voltage report ${design}_vt.rpt has no core cell count after the Vt stage"
} else {
  puts "check: threshold-voltage report passes, $core_cells core cells after the Vt stage"
}

# read the timing models, one corner each
define_corners ss tt ff
set libraries [dict create]
foreach corner {ss tt ff} {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty -corner $corner [file join $views ${design}_$corner.lib]
  foreach library [get_libs -quiet *] {
    if {[get_name $library] ni $before} {
      dict set libraries $corner [get_name $library]
    }
  }
}
puts "check: three Liberty files read, libraries [join [dict values $libraries]]"

# compare each model's pins with the netlist's ports
set clocks {}
foreach corner {ss tt ff} {
  set cell [[sta::find_liberty [dict get $libraries $corner]] find_liberty_cell $design]
  if {$cell eq "NULL"} {
    fail "${design}_$corner.lib has no cell $design"
    continue
  }
  set lib_pins [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_pins [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set lib_pins [$port name] [sta::liberty_port_direction $port]
      if {[get_property $port is_clock]} {
        lappend clocks [$port name]
      }
    }
  }
  $iterator finish
  set bad 0
  dict for {name direction} $ports {
    set lib_direction [expr {$direction eq "inout" ? "bidirect" : $direction}]
    if {![dict exists $lib_pins $name]} {
      fail "netlist port $name is no pin of the $corner model"
      incr bad
    } elseif {[dict get $lib_pins $name] ne $lib_direction} {
      fail "$corner model pin $name has direction [dict get $lib_pins $name], the netlist $direction"
      incr bad
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $ports $name]} {
      fail "$corner model pin $name is no port of the netlist"
      incr bad
    }
  }
  if {$bad == 0} {
    puts "check: $corner model has every port with its direction"
  }
}
set clocks [lsort -unique $clocks]

# instantiate the model alone
# Every port of the netlist is wired to a port of the same name, and the clocks are propagated,
# as the chip will time a routed block.
set names {}
set declarations {}
set buses [dict create]
dict for {name direction} $ports {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_directions $base $direction
  } else {
    lappend names $name
    lappend declarations " $direction $name;"
  }
}
dict for {base bits} $buses {
  lappend names $base
  lappend declarations " [dict get $bus_directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
}
set wrapper [file join $views check_wrapper.v]
set channel [open $wrapper w]
puts $channel "module ${design}_alone ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel " $design model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_alone

# clock the model
# The period is arbitrary, since the outputs are left unconstrained.
foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]

# measure clock-to-output at each corner
# With several corners loaded when a model is written, the fast one gets the slow corner's
# clock-to-output, so every output must be slower at SS than at TT, and at TT than at FF.
set arrivals [dict create]
foreach corner {ss tt ff} {
  foreach side {max min} {
    set ends [find_timing_paths -to [all_outputs] -unconstrained -path_delay $side -scenes $corner \
      -group_path_count 10000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [[$end vertex] pin]]
      dict set arrivals $pin $corner $side [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
}
set timed 0
set inverted 0
set worst [dict create ss 0.0 tt 0.0 ff 0.0]
dict for {pin corners} $arrivals {
  if {![dict exists $corners ss max] || ![dict exists $corners tt max] || ![dict exists $corners ff max]} {
    continue
  }
  incr timed
  foreach side {max min} {
    set slow [dict get $corners ss $side]
    set typical [dict get $corners tt $side]
    set fast [dict get $corners ff $side]
    if {$slow <= $typical || $typical <= $fast} {
      if {$inverted < 5} {
        fail [format "clock-to-output of %s (%s) is %.1f ps at SS, %.1f ps at TT and %.1f ps at FF" \
          $pin $side $slow $typical $fast]
      }
      incr inverted
    }
  }
  foreach corner {ss tt ff} {
    dict set worst $corner [expr {max([dict get $worst $corner], [dict get $corners $corner max])}]
  }
}
if {$timed == 0} {
  fail "no output of the models has a clock-to-output arc"
} elseif {$inverted > 0} {
  fail "clock-to-output: $inverted of [expr {2 * $timed}] arcs are not slower at SS than at TT and at TT than at FF"
} else {
  puts [format "check: clock-to-output of %d outputs orders SS > TT > FF, longest %.1f ps at SS, %.1f ps at TT, %.1f ps at FF" \
    $timed [dict get $worst ss] [dict get $worst tt] [dict get $worst ff]]
}
foreach name {tob_valid ring_dout} {
  if {[dict exists $arrivals $name ss max] && [dict exists $arrivals $name ff max]} {
    puts [format "check: %s clock-to-output %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $name \
      [dict get $arrivals $name ss min] [dict get $arrivals $name ss max] \
      [dict get $arrivals $name ff min] [dict get $arrivals $name ff max]]
  }
}

# verdict
if {$failures > 0} {
  error "check: $failures failures in the hand-off views"
}
puts "check: hand-off views agree"
