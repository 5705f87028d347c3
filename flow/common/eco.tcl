# Procedures of the timing repair on a routed database

source [file join $common_dir routing.tcl]

# each instance's master and place
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# report timing before the repair and return each instance's master and place
proc note_before_repair {reports} {
  report_stage eco_before
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $reports worst_setup_before.rpt]
  return [instance_places]
}

# extract the routed design in a session of its own and read the SPEF at every corner
# The database goes to that session through a file, since extraction in
# this one would drop the router's patches.
proc extract_routed {reports name} {
  set database [file join $reports $name.odb]
  set spef [file join $reports $name.spef]
  write_db $database
  exec env STAGE_INPUT=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    -threads [ord::thread_count] [file join $::common_dir extract.tcl] >@ stdout 2>@ stderr
  file delete $database
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
  time_on_wires
}

# worst hold slack over the corners
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner $::env(FLOW_CORNERS) {sta::worst_slack -min -scene $corner}]]
}

# legalize the new and resized cells only
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal
}

# cell name without its flavour
proc cell_base {name} {
  regsub {_ASAP7_75t_[A-Z]+$} $name {} base
  return $base
}

# count the changed instances: added, removed, moved or resized, and swapped to another flavour
proc count_changes {before} {
  set block [ord::get_db_block]
  set changed 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]
        || [cell_base [lindex [dict get $before $name] 0]] ne [cell_base $master]} {
      incr changed
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      incr swapped
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr changed
    }
  }
  return [list $changed $swapped]
}

# remove every signal wire and route the design again on its guides
proc route_again {reports} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1
  puts "eco: [drc_violations [file join $reports eco_drc.rpt]] violations after detailed route"
}
