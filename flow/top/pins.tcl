# Top pin regions

# The regions follow the placed tiles and the keep-out, so that the floorplan and the placement
# stage give the same edges.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set keepout_x [expr {0.75 * $die_width}]
set keepout_y [expr {$die_height * 2.0 / 3.0}]

# spine, north level and tile columns from the tiles
set spine_bottom 0.0
set spine_top $die_height
set north_east 0.0
set tiles_west $die_width
set tiles_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "egcf_tile"} {
    continue
  }
  set box [$inst getBBox]
  set tiles_west [expr {min($tiles_west, [microns [$box xMin]])}]
  set tiles_east [expr {max($tiles_east, [microns [$box xMax]])}]
  if {[microns [$box yMin]] > $die_height / 2.0} {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
    set north_east [expr {max($north_east, [microns [$box xMax]])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  }
}

# group the ports
# Clock and reset stand next to the keep-out, where the PLL is; the ring sits between them and the
# north level's east end.
set clock_span 6.0
set edges [dict create \
  west [list {sc_data*} {sc_valid*} {sc_start*}] \
  east [list {tob_*}] \
  ring [list {ring_*}] \
  clock [list core_clk core_rst_n] \
  south [list {scan_*}]]
set regions [dict create \
  west [format "left:%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]] \
  east [format "right:%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$keepout_y - 1}]] \
  ring [format "top:%.3f-%.3f" [expr {$north_east + 1}] [expr {$keepout_x - $clock_span - 1}]] \
  clock [format "top:%.3f-%.3f" [expr {$keepout_x - $clock_span}] [expr {$keepout_x - 1}]] \
  south [format "bottom:%.3f-%.3f" $tiles_west $tiles_east]]

# sort every port into one group
set members [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set found ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $found eq ""} {
        set found $edge
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 10 "port $name has no edge"
  }
  dict lappend members $found $name
}

# constrain each group to its region
dict for {edge names} $members {
  puts "pins $edge: [llength $names] on [dict get $regions $edge]"
  set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}
