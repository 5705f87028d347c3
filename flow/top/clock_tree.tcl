# Clock tree procedures of the top

# centre of an instance pin in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock input and output of a tree cell: a buffer or a clock gate
proc clock_input {cell} {
  return [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
}
proc clock_output {cell} {
  return [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
}

# mean arrival at the sinks of a buffer's output net, in seconds
proc sink_arrival {buffer} {
  set net [[clock_output $buffer] getNet]
  set times [lmap pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {pin_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# latest clock arrival at a pin at each corner, in seconds
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
      set time [$path arrival]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
  }
  $paths finish
  return $found
}

# mean arrival at the sinks of a buffer's output net at one corner, in seconds
proc sink_arrival_at {buffer corner} {
  set net [[clock_output $buffer] getNet]
  set times [lmap pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    dict get [pin_arrivals $pin] $corner
  }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
