# Top hand-off views

source [file join $::env(FLOW_DIR) top top_stage.tcl]

# the tiles' typical model, which only the hand-off reads
# The register files' typical view keeps the constraints' derate in the typical model too.
if {[info exists ::env(TOP_TILE_LIB_TYPICAL)]} {
  set tile_lib(typical) $::env(TOP_TILE_LIB_TYPICAL)
}

# leave out the port drivers in a timing model
# write_timing_model counts a driving cell into every arc, and the chip adds its own driver on
# top, so the SDC's set_driving_cell is skipped. With several corners loaded every model gets the
# slow clock-to-output, so a model needs a session of its own.
if {[info exists ::env(VIEW_LIB)]} {
  if {[llength $::env(FLOW_CORNERS)] != 1} {
    error "handoff: a timing model needs exactly one corner, not $::env(FLOW_CORNERS)"
  }
  proc set_driving_cell {args} {}
}

# read the database and the macros' views
puts "handoff: reading $::env(STAGE_INPUT) at $::env(FLOW_CORNERS)"
read_db $::env(STAGE_INPUT)
read_top_timing_views
set_parasitics

# read the parasitics ahead of the constraints
# The SDC measures the registers' mean clock arrival while it is read.
read_spef $::env(STAGE_SPEF)

# read the constraints
# Once the tree is built, clocks are propagated and the port budgets follow its mean arrival.
if {$::env(STAGE_CLOCK_TREE) eq "built"} {
  set ::clock_tree_built 1
}
read_constraints $::env(STAGE_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# write the timing model
if {[info exists ::env(VIEW_LIB)]} {
  set partial $::env(VIEW_LIB).partial
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $partial
  set input [open $partial]
  set text [read $input]
  close $input

  # give the supply ports as supply pins
  # write_timing_model lists them as plain inputs, which the netlist lacks and the LEF gives as supplies.
  regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage
  set voltage_maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pin_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set supply_pin "pg_pin(\"$name\") {\n      voltage_name : \"$name\";\n      pg_type : $pin_type;\n    }"
    if {![regsub $pattern $text $supply_pin text]} {
      error "handoff: the model has no plain pin $name to turn into a supply pin"
    }
    append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
  }
  regsub {nom_voltage\s*:\s*[0-9.]+\s*;\n} $text "&$voltage_maps" text
  set output [open $partial w]
  puts -nonewline $output $text
  close $output
  file rename -force $partial $::env(VIEW_LIB)
  puts "handoff: wrote $::env(VIEW_LIB)"
}

# write the constraints as read
# The port budgets then stand as numbers against a named register's clock pin.
if {[info exists ::env(VIEW_SDC)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC)
  puts "handoff: wrote $::env(VIEW_SDC)"
}

# write the layout abstract
if {[info exists ::env(VIEW_LEF)]} {
  source [file join $top_flow_dir handoff_abstract.tcl]
}
