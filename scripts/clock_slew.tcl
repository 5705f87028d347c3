# Clock-path slew

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root scripts layout_common.tcl]

# stop the session with an error verdict
proc give_up {message} {
  puts "clock_slew ERROR: $message"
  exit 2
}

# settings
foreach name {SPEF CORNER MODE} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF}} {
  give_up "CORNER must be SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  give_up "MODE must be func or shift, not $mode"
}
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : "none"}]
if {$damage ni {none limit weak unlimited kit_liberty}} {
  give_up "unknown DAMAGE $damage"
}
set block [open_level]
set level $::env(LEVEL)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join $root constraints ${level}_$mode.sdc]}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : [pwd]}]
file mkdir $work
foreach file [list $::env(SPEF) $sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
puts "clock_slew: $level, corner $corner, mode $mode, constraints $sdc"

# swap the most loaded tree buffer for the weakest buffer in memory for the self-test
if {$damage eq "weak"} {
  set most 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > $most} {
      set most [llength [$net getITerms]]
      set victim $inst
    }
  }
  if {$most == 0} {
    give_up "damage: no clock buffer to weaken"
  }
  regexp {_ASAP7_75t_(R|L|SL)$} [[$victim getMaster] getName] -> tag
  set weakest [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$tag]
  if {$weakest eq "NULL" || ![$victim swapMaster $weakest]} {
    give_up "damage: cannot swap [$victim getName] to HB1xp67_ASAP7_75t_$tag"
  }
  puts "damage: [$victim getName] driving [expr {$most - 1}] pins is now [$weakest getName]"
}

# Liberty of every flavour at this corner
set ::env(FLOW_VT) {RVT LVT SLVT}
set ::env(FLOW_DIR) [file join $root flow]
source [file join $root flow common platform.tcl]
source [file join $root flow common checks.tcl]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# mend the clock gates' falling-only arc for the shift mode
# The shift constraints hold scan_en at 1 on its port, which makes the
# condition of the kit's CLK to GCLK fall arc true. OpenSTA then disables the
# gate's unconditional arc and no rising edge reaches a gated flop, so the
# flop Liberty is read from copies without that condition.
if {$mode eq "shift" && $damage ne "kit_liberty"} {
  set mended_dir [file join $work liberty]
  file mkdir $mended_dir
  rename liberty_files kit_liberty_files
  proc liberty_files {flavour suffix} {
    set files {}
    foreach file [kit_liberty_files $flavour $suffix] {
      if {![string match *_SEQ_* [file tail $file]]} {
        lappend files $file
        continue
      }
      set channel [open $file]
      set text [read $channel]
      close $channel
      set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
      if {$count == 0} {
        give_up "no clock gate arc to mend in $file"
      }
      set copy [file join $::mended_dir [file tail $file]]
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
      puts "clock_slew: $count clock gate arcs mended in [file tail $file]"
      lappend files $copy
    }
    return $files
  }
}
foreach flavour $vt_flavours {
  foreach file [liberty_files $flavour $corner] {
    read_liberty $file
  }
}

# macro views
# The register file has a typical view only, so its pin loads are the typical ones at every corner.
if {$level eq "egcf_top"} {
  set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : [file join $root build egcf_tile views]}]
  foreach file [list $library_dir/fakeregfile_64x64.lib $tile_views/egcf_tile_[string tolower $corner].lib] {
    if {![file readable $file]} {
      give_up "cannot read $file"
    }
    read_liberty $file
  }
}

# note every clock-path limit that the constraints set
# Both set_max_transition -clock_path and a plain set_max_transition on
# clocks reach the timer through this command, so it sees each route.
set limits [dict create]
rename sta::set_slew_limit_clk sta::timer_set_slew_limit_clk
proc sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max" && $::damage ne "unlimited"} {
    set value [sta::time_sta_ui $slew]
    foreach edge {rise fall} {
      if {$transition in [list $edge rise_fall]} {
        dict set ::limits [get_name $clock] $edge $value
      }
    }
  }
  sta::timer_set_slew_limit_clk $clock $transition $path_type $min_max $slew
}

# constraints and parasitics
if {[catch {read_constraints $sdc} message]} {
  give_up $message
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} {
  give_up "cannot read $::env(SPEF): $message"
}

# lower every limit to a quarter in memory for the self-test
if {$damage eq "limit"} {
  dict for {clock edges} $limits {
    dict for {edge value} $edges {
      dict set limits $clock $edge [expr {$value / 4.0}]
    }
  }
  puts "damage: clock-path limits cut to a quarter"
}

# loads of a driver pin
proc load_pins {driver} {
  set loads {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load] && ![$pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

# output pins of an instance
proc output_pins {inst} {
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# sort a cell on the tree by what it does
proc cell_kind {inst} {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return macro
  }
  if {[get_property $inst is_clock_gate]} {
    return clock_gate
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return register
    }
  }
  if {[string match HB* [get_property $inst ref_name]]} {
    return delay_cell
  }
  if {[get_property $inst is_buffer]} {
    return buffer
  }
  if {[get_property $inst is_inverter]} {
    return inverter
  }
  return logic
}

# note a pin of the clock network with its kind and clock
# Returns 1 when the pin or its clock is new, so that the trace goes on.
proc note_pin {pin kind clock} {
  set name [get_full_name $pin]
  if {[dict exists $::network $name]} {
    set clocks [dict get $::network $name clocks]
    if {$clock in $clocks} {
      return 0
    }
    dict set ::network $name clocks [linsert $clocks end $clock]
    return 1
  }
  dict set ::network $name [dict create pin $pin kind $kind clocks [list $clock]]
  return 1
}

# trace each clock from its source through buffers, inverters, gates and other logic
# The trace stops at register clock pins, macro pins and ports. A clock
# gate passes on from its clock pin only. A register pin that is not its
# clock ends the trace too, and is checked like the others.
set network [dict create]
if {[llength [all_clocks]] == 0} {
  give_up "the constraints create no clock"
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    give_up "clock $clock_name has no source pin"
  }
  set queue {}
  foreach source $sources {
    note_pin $source port $clock_name
    lappend queue $source
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach load [load_pins $driver] {
      if {[$load is_top_level_port]} {
        note_pin $load port $clock_name
        continue
      }
      set inst [$load instance]
      set kind [cell_kind $inst]
      if {![note_pin $load $kind $clock_name]} {
        continue
      }
      if {$kind in {macro register}} {
        continue
      }
      if {$kind eq "clock_gate" && ![get_property $load is_clock]} {
        continue
      }
      foreach output [output_pins $inst] {
        note_pin $output $kind $clock_name
        lappend queue $output
      }
    }
  }
}

# note a failure under its heading
set problems [dict create]
proc problem {heading message} {
  dict lappend ::problems $heading $message
}

# clock pins that no trace reached
foreach pin [all_registers -clock_pins] {
  if {![dict exists $network [get_full_name $pin]]} {
    problem unreached "register clock pin [get_full_name $pin] is on no clock tree"
  }
}
set macro_pins [dict create]
dict for {name entry} $network {
  if {[dict get $entry kind] eq "macro"} {
    dict set macro_pins [string map {\\ {}} [get_full_name [[dict get $entry pin] instance]]] 1
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $macro_pins [string map {\\ {}} [$inst getName]]]} {
    problem unreached "macro [$inst getName] has no pin on a clock tree"
  }
}

# clock nets without extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotated [dict create]
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> number kind]} {
    set section $kind
    dict set annotated $kind $number
    continue
  }
  set name [string trim $line]
  if {$section eq "unannotated" && [dict exists $network $name]} {
    problem parasitics "clock driver $name has no extracted parasitics"
  } elseif {$section eq "partially unannotated" && [regexp {^ \S} $line]} {
    set driver $name
  } elseif {$section eq "partially unannotated" && [dict exists $network $name]} {
    problem parasitics "clock pin $name has no extracted wire from $driver"
  }
}
if {![dict exists $annotated unannotated] || ![dict exists $annotated "partially unannotated"]} {
  give_up "report_parasitic_annotation gave no count of unannotated drivers"
}
puts "clock_slew: [dict get $annotated unannotated] drivers without and [dict get $annotated {partially unannotated}] with partly extracted parasitics in the level"

# rising clock arrival at a pin
proc clocked {pin} {
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    set found [$paths has_next]
    $paths finish
    if {$found} {
      return 1
    }
  }
  return 0
}

# time the paths, so that arrivals can be read
sta::worst_slack -max

# measure every pin against its clocks' limits
set rows {}
set counts [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    if {![dict exists $limits $clock_name $edge]} {
      problem limit "$sdc sets no clock-path $edge transition limit on $clock_name"
    }
  }
}
dict for {name entry} $network {
  dict with entry {}
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
    problem slew "$name ($kind) has no slew (rise $rise, fall $fall)"
    continue
  }
  if {$kind in {register macro} && ![clocked $pin]} {
    problem arrival "$name ($kind) has no rising clock arrival"
  }
  set excess -inf
  set limit inf
  foreach clock_name $clocks {
    foreach edge {rise fall} {
      if {[dict exists $limits $clock_name $edge]} {
        set value [dict get $limits $clock_name $edge]
        set limit [expr {min($limit, $value)}]
        set excess [expr {max($excess, [set $edge] - $value)}]
      }
    }
  }
  set net [$pin net]
  set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
  set master [expr {[$pin is_top_level_port] ? "-" : [get_property [$pin instance] ref_name]}]
  lappend rows [list $name $kind $master $net_name [join $clocks ,] $rise $fall [expr {max($rise, $fall)}] $limit $excess]
  dict incr counts $kind
}
set rows [lsort -real -decreasing -index 7 $rows]

# every pin to a file
set pin_file [file join $work pins.txt]
set channel [open $pin_file w]
puts $channel [format "# %s %s %s, slews in ps" $level $corner $mode]
puts $channel "# pin kind cell net clocks rise fall worst limit"
foreach row $rows {
  lassign $row name kind master net_name clock_list rise fall worst limit
  puts $channel [list $name $kind $master $net_name $clock_list [format %.2f $rise] [format %.2f $fall] [format %.2f $worst] $limit]
}
close $channel

# report
set checked [llength $rows]
dict for {clock_name edges} $limits {
  puts [format "limit %-10s rise %.1f ps, fall %.1f ps" $clock_name \
    [expr {[dict exists $edges rise] ? [dict get $edges rise] : "nan"}] \
    [expr {[dict exists $edges fall] ? [dict get $edges fall] : "nan"}]]
}
puts "pins checked $checked ([join [lmap {kind count} $counts {string cat "$count $kind"}] {, }])"
puts [format "%-60s %-10s %-22s %7s %7s %7s" pin kind cell rise fall limit]
foreach row [lrange $rows 0 9] {
  lassign $row name kind master net_name clock_list rise fall worst limit
  puts [format "%-60s %-10s %-22s %7.1f %7.1f %7s" $name $kind $master $rise $fall $limit]
}
set over [lmap row $rows {expr {[lindex $row 9] > 0 ? $row : [continue]}}]
foreach row $over {
  lassign $row name kind master net_name clock_list rise fall worst limit
  problem over [format "%s (%s %s on %s) %.1f ps, over its %s ps limit" $name $kind $master $net_name $worst $limit]
}
puts "clock_slew: every pin in $pin_file"

# verdict
if {$checked == 0} {
  problem unreached "no clock pin found"
}
set values [concat {*}[lmap {clock_name edges} $limits {dict values $edges}]]
if {[llength $values] > 0} {
  set limit_text [format "limit %.1f ps, %d over" [tcl::mathfunc::min {*}$values] [llength $over]]
} else {
  set limit_text "no limit"
}
set worst [lindex $rows 0]
set summary [format "%s %s %s, %d pins, worst %.1f ps at %s (%s), %s" $level $corner $mode $checked \
  [lindex $worst 7] [lindex $worst 0] [lindex $worst 1] $limit_text]
if {[dict size $problems] > 0} {
  dict for {heading messages} $problems {
    foreach message [lrange $messages 0 7] {
      puts "  FAIL $message"
    }
    if {[llength $messages] > 8} {
      puts "  FAIL and [expr {[llength $messages] - 8}] more like it"
    }
  }
  puts "clock_slew FAIL: $summary"
  exit 1
}
puts "clock_slew PASS: $summary"
