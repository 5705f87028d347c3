# Bump feed points for the sign-off drop analysis

# The chip's bumps stand on a 40 um pitch per rail, VDD and VSS offset by half a pitch in both
# directions, with 16 um pads. Each bump feeds the M9 straps of its net that run under its pad,
# at the bump's height. The lines printed here go under [power] in signoff/egcf_top.toml.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set pitch 40.0
set pad 16.0
set first [dict create VDD {20.0 20.0} VSS {40.0 40.0}]

foreach net_name {VDD VSS} {
  # centres of the net's M9 straps
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}]
      }
    }
  }
  set straps [lsort -real -unique $straps]

  # points under each bump's pad
  set points {}
  lassign [dict get $first $net_name] x0 y0
  for {set y $y0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      foreach strap $straps {
        if {abs($strap - $x) <= $pad / 2.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  puts "bumps: $net_name [llength $straps] straps, [llength $points] feed points"
  puts "sources.$net_name = \[[join $points {, }]\]"
}
