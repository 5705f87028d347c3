# Tile views for the top

source [file join $::env(FLOW_DIR) common stage.tcl]

# leave out the constraints' port drivers
# write_timing_model counts a driving cell into every arc, and the top
# then counts it once more, so the SDC's set_driving_cell is skipped here.
proc set_driving_cell {args} {}

# one corner a session
# With several corners loaded, every model gets the slow clock-to-output.
if {[llength $::env(FLOW_CORNERS)] != 1} {
  error "views: name exactly one corner, not $::env(FLOW_CORNERS)"
}
open_stage

# parasitics
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
time_on_wires

# mean clock arrival at the registers
# The top sets its tap for the tile from it, since the model gives only the
# earliest and the latest register.
set clock_file [file rootname $::env(VIEW_LIB)].clock
set channel [open $clock_file w]
puts $channel [format "core_clk %.1f" [mean_clock_arrival core_clk]]
close $channel
puts "views: wrote $clock_file"

# timing model
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"

# worst slack of the paths from the data inputs
proc input_slack {inputs delay} {
  set paths [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "views: no $delay path from the data inputs"
  }
  return [get_property [lindex $paths 0] slack]
}

# lines of a file
proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# input slew limit
# The model's constraints are scalar. Setup grows and hold shrinks with
# the slew at an input, so the model takes each input's hold from an ideal
# edge and its setup from an edge at the limit, and holds for any slew in
# between. The top must bring every data input within the limit at each
# corner, which the model states as the pin's max_transition.
set input_slew_limit 80
set inputs [all_inputs -no_clocks]
set input_names [lmap port $inputs {get_name $port}]
set ideal [list [input_slack $inputs max] [input_slack $inputs min]]
set_input_transition $input_slew_limit $inputs
set limited [list [input_slack $inputs max] [input_slack $inputs min]]
set limit_lib $::env(VIEW_LIB).limit
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $limit_lib
set file [file join $::env(STAGE_REPORTS) [file rootname [file tail $::env(VIEW_LIB)]]_input_slew.rpt]
set channel [open $file w]
puts $channel [format "inputs: setup slack %.1f ps at an ideal edge, %.1f ps at %d ps" \
  [lindex $ideal 0] [lindex $limited 0] $input_slew_limit]
puts $channel [format "inputs: hold slack %.1f ps at an ideal edge, %.1f ps at %d ps" \
  [lindex $ideal 1] [lindex $limited 1] $input_slew_limit]
close $channel
puts "views: [join [lsearch -all -inline -not -exact [read_lines $file] {}] {, }]"

# merge the two models and write the limit into each data input pin
set ideal_lines [read_lines $::env(VIEW_LIB)]
set limit_lines [read_lines $limit_lib]
if {[llength $ideal_lines] != [llength $limit_lines]} {
  error "views: the models at the ideal edge and at the limit differ in shape"
}
# pins that carry a setup or hold constraint
# An input without one (scan_en, held by case analysis in both modes) gets no limit, since the
# limit bounds the constraints.
set constrained {}
set pin ""
foreach line $ideal_lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {timing_type : (setup|hold)_} $line] && $pin ni $constrained} {
    lappend constrained $pin
  }
}
set output {}
set group {}
set depth 0
set pin ""
set pins 0
set setups 0
foreach line $ideal_lines other $limit_lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
    set depth 1
    set group [list [list $line $other]]
    continue
  }
  if {$depth > 0} {
    lappend group [list $line $other]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set setup [regexp {timing_type : setup_} [join [lmap pair $group {lindex $pair 0}] \n]]
      incr setups $setup
      foreach pair $group {
        lappend output [lindex $pair $setup]
      }
    }
    continue
  }
  lappend output $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $input_names
      && $pin in $constrained} {
    lappend output "${indent}max_transition : $input_slew_limit;"
    incr pins
    set pin ""
  }
}
set expected [llength [lmap name $input_names {expr {$name in $constrained ? $name : [continue]}}]]
if {$pins != $expected} {
  error "views: max_transition written on $pins pins, the tile has $expected constrained data inputs"
}
set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $limit_lib
puts "views: $setups setup constraints at $input_slew_limit ps, max_transition $input_slew_limit on $pins of [llength $inputs] data inputs"

# layout abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
