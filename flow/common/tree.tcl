# Clock tree procedures

# centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# input pins of a net with their places
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  return $loads
}

# split loads into groups of equal size by halving across the longer side
# A group wider and higher than span together is halved once more.
proc split_loads {loads groups {span 0}} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1} {
    if {$span == 0 || [llength $loads] < 2 || $width + $height <= $span} {
      return [list $loads]
    }
    set groups 2
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $loads]) * $first / $groups))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first $span] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $first}] $span]]
}

# place an instance with its centre at a point
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# mean place of some loads
proc mean_place {loads} {
  set count [llength $loads]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $count}]
  return [list $x $y]
}

# new clock buffer driving a new net named after it, with some loads moved onto that net first
# A net and an instance of one name are one name in the SPEF, hence _net.
proc clock_buffer {master name input x y {loads {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  move_loads $loads $output
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  return $buffer
}

# move loads onto a net
proc move_loads {loads net} {
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
}

# order of a new net's pins
# The tile's tree moves the loads onto each new net ahead of its buffer's output,
# the top's after it. The circuit is the same, but the global router reads a
# net's pins in that order and routes it differently, so a level that wants the
# loads first sets tree_loads_first.
set tree_loads_first 0

# drive the loads of a net in groups, one new buffer each at the group's centre
# Returns the new buffers' inputs as loads of the net.
proc build_level {net loads fanout master prefix {span 0}} {
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set inputs {}
  set index 0
  foreach group [split_loads $loads $groups $span] {
    if {$::tree_loads_first} {
      set buffer [clock_buffer $master ${prefix}_$index $net {*}[mean_place $group] $group]
    } else {
      set buffer [clock_buffer $master ${prefix}_$index $net {*}[mean_place $group]]
      move_loads $group [[$buffer findITerm Y] getNet]
    }
    lappend inputs [list [$buffer findITerm A] {*}[centre $buffer]]
    incr index
  }
  return $inputs
}

# latest clock arrival at a pin over the loaded corners, in seconds
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest 0
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return $latest
}

# read the constraints again with the built tree's clock arrival
# The port budgets follow the tree's mean arrival.
proc time_built_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_stage cts_tree
}

# repair timing after the tree, legalize and report the worst paths
# Setup is repaired at the slow corner, then hold at the fast one with 5 ps
# over the flat timing of the whole chip.
proc repair_after_tree {} {
  repair_timing -setup -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose

  # legal placement
  detailed_placement
  optimize_mirroring
  check_legal
  global_connect
  check_supplies
  estimate_parasitics -placement

  # worst paths
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $::env(STAGE_REPORTS) worst_setup.rpt]
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [file join $::env(STAGE_REPORTS) worst_hold.rpt]
}
