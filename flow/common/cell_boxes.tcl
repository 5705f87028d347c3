# Cell boxes for the layout picture

# write the die, the pins and every cell's box with its unit, in um
# A unit is the first level of the instance's hierarchical name.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(BOXES) w]

proc box_line {kind box} {
  global units
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

puts $channel [box_line die [$block getDieArea]]
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  puts $channel [box_line pin [$port getBBox]]
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first / $name] < 0} {
    set unit top
  } else {
    set unit [lindex [split [lindex [split $name /] 0] .] end]
    regsub -all {\[[0-9]+\]} $unit {} unit
  }
  puts $channel [box_line $unit [$inst getBBox]]
}
close $channel
puts "boxes: wrote $::env(BOXES)"
