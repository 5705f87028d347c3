# Threshold-voltage recovery procedures

# A level with macro views (the top) opens through its own stage procedures.
if {[info exists ::env(TOP_TILE_LEF)]} {
  source [file join $::env(FLOW_DIR) top top_stage.tcl]
} else {
  source [file join $::env(FLOW_DIR) common stage.tcl]
}
set ::clock_tree_built 1

# margins
# Setup keeps 5 ps at SS: sign-off read the tile 0.9 ps below the flow on the
# same routes, and the ECO aims at 3 ps. Hold keeps 5 ps at FF and SS, which
# also covers the 4 to 6 ps that a tile can lose in flat timing. A path
# already under a margin may not get worse.
set setup_margin 5.0
set hold_margin 5.0

# Slacks that differ by less than 0.01 ps count as equal, which absorbs the
# timer's rounding between two updates.
set tolerance 0.01

# open the database with its constraints and extracted parasitics
# The constraints are read again once the wires are timed, so that the port
# budgets count from the register at the mean arrival on these wires.
proc open_level {spef} {
  if {[info exists ::env(TOP_TILE_LEF)]} {
    open_top_stage
  } else {
    open_stage
  }
  set_propagated_clock [all_clocks]
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
  time_on_wires
}

# threshold suffix of a master name, empty for macros and other cells
proc vt_suffix {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
    return $suffix
  }
  return ""
}

# worst hold and setup slack of every endpoint, over all corners
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $slacks
}

# endpoints that end under their margin and below where they started
proc endpoint_misses {before after} {
  global setup_margin hold_margin tolerance
  set misses {}
  dict for {name slacks} $after {
    lassign $slacks hold setup
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] hold_before setup_before
    if {$hold < min($hold_before, $hold_margin) - $tolerance} {
      lappend misses [list $name min]
    }
    if {$setup < min($setup_before, $setup_margin) - $tolerance} {
      lappend misses [list $name max]
    }
  }
  return $misses
}

# instance of a pin, empty for a port
proc pin_cell {pin} {
  if {[regsub {/[^/]*$} [get_full_name $pin] {} cell]} {
    return $cell
  }
  return ""
}

# cells on the worst path to an endpoint and on the nets of that path
proc path_cells {endpoint kind} {
  set cells {}
  foreach path_end [find_timing_paths -to [sta::find_pin $endpoint] -path_delay $kind -group_path_count 1] {
    foreach point [get_property $path_end points] {
      foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
        foreach pin [get_pins -quiet -of_objects $net] {
          lappend cells [pin_cell $pin]
        }
      }
    }
  }
  return [lsort -unique [lsearch -all -inline -not -exact $cells ""]]
}

# worst setup and hold slack at each corner
proc corner_slacks {} {
  set lines {}
  foreach corner $::env(FLOW_CORNERS) {
    lappend lines [list $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  return $lines
}
