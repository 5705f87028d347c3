# Placed top outline for the picture

# Writes one line per object: kind and box in microns, for flow/top/picture.py.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# box of a database rectangle in microns
proc microns_box {box} {
  global units
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

set channel [open $::env(PICTURE_BOXES) w]
puts $channel "die [microns_box [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $channel "keepout [microns_box [$blockage getBBox]]"
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $channel "region [microns_box $box]"
  }
}

# sort the instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "egcf_tile"} {
    set kind tile
  } elseif {[string match fakeregfile* $name]} {
    set kind sram
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $channel "$kind [microns_box [$inst getBBox]]"
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $channel "pin [microns_box [$pin getBBox]]"
  }
}
close $channel
puts "picture: wrote $::env(PICTURE_BOXES)"
