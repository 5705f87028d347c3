# Floorplan and scan targets

source [file join [file dirname [info script]] layout_common.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]

# level targets
# Each scan port pair is one chain. The top's own chains are counted by clock, and 16 more pass
# through the tiles.
set targets {
  egcf_tile {
    aspect 2.0 utilization 58.0 top_layer M5 settings Makefile build TILE_BUILD
    async_flops 0 own_chains {core_clk 2} tile_chains 0 keepout 0
    pins {* north} pin_layers {north M5} clock_pins {}
  }
  egcf_top {
    aspect 1.4 utilization {} top_layer M7 settings flow/top/top.mk build TOP_BUILD
    async_flops 4 own_chains {core_clk 3 ring_clk 1} tile_chains 16 keepout 1
    pins {sc_* west tob_* east ring_* north core_clk north core_rst_n north scan_* south}
    pin_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}} clock_pins {core_clk core_rst_n}
  }
}
set band [expr {[info exists ::env(UTIL_BAND)] ? $::env(UTIL_BAND) : 3.0}]

# run the self-test on damaged copies
if {[info exists ::env(SELF_TEST)]} {
  set block [open_level]
  set damages {
    {aspect "aspect "}
    {pin_side "edge, expected"}
    {pin_layer "is on M8, expected"}
    {extra_flop "damage_flop"}
    {unscanned_enable "not scan_en"}
    {routing_layer "database top signal layer is"}
    {clock_layer "database top clock layer is"}
    {signal_layer_setting "the flow's signal layers end at"}
    {clock_layer_setting "the flow's clock layers end at"}
  }
  if {$::env(LEVEL) eq "egcf_tile"} {
    lappend damages {crowd "utilization "}
  } else {
    lappend damages {keepout_cell "overlaps the keep-out"} {keepout_route "M4 routing blockage does not cover"} \
      {keepout_blockage "placement blockage does not cover"} {keepout_row "reaches into the keep-out"} \
      {keepout_fill_only "M6 routing blockage does not cover"} \
      {clock_pin_keepout "pin core_clk is on the north edge above the keep-out"} \
      {reset_pin_keepout "pin core_rst_n is on the east edge, expected north"} \
      {clock_pin_ring "pin core_clk is not next to the keep-out"} \
      {west_pin_spine "outside the spine"} \
      {tile_orient "expected MX"} {tile_swap "expected the snake"} {sram_orient "has no mirrored partner"} \
      {sram_pair_turned "has no mirrored partner"} {sram_rotated "is R180, expected MY"}
  }
  set stitched 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
      set stitched 1
      break
    }
  }
  if {$stitched} {
    lappend damages {chain_break "ends at"}
  }
  self_test [info script] $damages
}

set block [open_level]
set level $::env(LEVEL)
set target [dict get $targets $level]
set failures 0
set die [box_rect [$block getDieArea]]
lassign $die die_xlo die_ylo die_xhi die_yhi

# flow settings of the level
set settings_name [dict get $target settings]
set settings_file [file join $root $settings_name]
set settings_text ""
if {[file readable $settings_file]} {
  set channel [open $settings_file]
  set settings_text [read $channel]
  close $channel
}

# replace a port's pin with one box
proc move_pin {block bterm layer xlo ylo xhi yhi} {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $xlo $ylo $xhi $yhi
  $bpin setPlacementStatus PLACED
  puts "damage: [$bterm getName] moved to $layer at [um $xlo] [um $ylo]"
}

# apply the self-test's damage in memory
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : "none"}]
set tech [[ord::get_db] getTech]
set above_top [[$tech findRoutingLayer [expr {[[$tech findLayer [dict get $target top_layer]] getRoutingLevel] + 1}]] getName]
set pin_depth 192
switch $damage {
  none {}
  aspect {
    $block setDieArea [odb::new_Rect $die_xlo $die_ylo [expr {$die_xhi + ($die_xhi - $die_xlo) / 20}] $die_yhi]
    set die [box_rect [$block getDieArea]]
    lassign $die die_xlo die_ylo die_xhi die_yhi
  }
  pin_side {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [string match *_clk [$bterm getName]]} {
        break
      }
    }
    move_pin $block $bterm M5 20000 $die_ylo 20024 [expr {$die_ylo + $pin_depth}]
  }
  pin_layer {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        break
      }
    }
    move_pin $block $bterm M8 {*}[box_rect [$bterm getBBox]]
  }
  clock_pin_keepout {
    lassign [keepout_rect $block] xlo ylo xhi yhi
    set x [expr {int(($xlo + $xhi) / 2)}]
    move_pin $block [$block findBTerm core_clk] M5 $x [expr {$die_yhi - $pin_depth}] [expr {$x + 24}] $die_yhi
  }
  reset_pin_keepout {
    lassign [keepout_rect $block] xlo ylo xhi yhi
    set y [expr {int(($ylo + $yhi) / 2)}]
    move_pin $block [$block findBTerm core_rst_n] M4 [expr {$die_xhi - $pin_depth}] $y $die_xhi [expr {$y + 24}]
  }
  clock_pin_ring {
    lassign [box_rect [[$block findBTerm ring_din] getBBox]] xlo ylo xhi yhi
    move_pin $block [$block findBTerm core_clk] M5 [expr {$xlo - 480}] $ylo [expr {$xlo - 456}] $yhi
  }
  west_pin_spine {
    set y [expr {$die_ylo + 30000}]
    move_pin $block [$block findBTerm {sc_valid[0]}] M4 $die_xlo $y [expr {$die_xlo + $pin_depth}] [expr {$y + 24}]
  }
  extra_flop {
    odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] damage_flop
    puts "damage: unscanned flop added"
  }
  unscanned_enable {
    foreach inst [$block getInsts] {
      if {[flop_kind [[$inst getMaster] getName]] eq "scan"} {
        [$inst findITerm SE] disconnect
        puts "damage: SE of [$inst getName] disconnected"
        break
      }
    }
  }
  routing_layer {
    $block setMaxRoutingLayer [[$tech findLayer $above_top] getRoutingLevel]
    puts "damage: maximum routing layer raised to $above_top"
  }
  clock_layer {
    $block setMaxLayerForClock [[$tech findLayer $above_top] getRoutingLevel]
    puts "damage: maximum clock layer raised to $above_top"
  }
  signal_layer_setting {
    regsub -line {(FLOW_SIGNAL_LAYERS := \S+-)\S+} $settings_text "\\1$above_top" settings_text
    puts "damage: FLOW_SIGNAL_LAYERS in $settings_name ends at $above_top"
  }
  clock_layer_setting {
    regsub -line {(FLOW_CLOCK_LAYERS := \S+-)\S+} $settings_text "\\1$above_top" settings_text
    puts "damage: FLOW_CLOCK_LAYERS in $settings_name ends at $above_top"
  }
  crowd {
    crowd $block
  }
  keepout_cell {
    foreach inst [$block getInsts] {
      if {[cell_role $inst] eq "cell"} {
        break
      }
    }
    lassign [keepout_rect $block] xlo ylo xhi yhi
    $inst setLocation [expr {int(($xlo + $xhi) / 2)}] [expr {int(($ylo + $yhi) / 2)}]
    $inst setPlacementStatus PLACED
    puts "damage: [$inst getName] moved into the keep-out"
  }
  keepout_route {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    puts "damage: M4 keep-out obstructions removed"
  }
  keepout_blockage {
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
    puts "damage: placement blockages removed"
  }
  keepout_row {
    set row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]] end 1]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orientation [$row getOrient]
    set sites [expr {([lindex [box_rect [$block getCoreArea]] 2] - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites [$site getWidth]
    puts "damage: row $name runs to the core's east edge"
  }
  keepout_fill_only {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        $obstruction setFillObstruction
      }
    }
    puts "damage: M6 keep-out obstructions made fill-only"
  }
  tile_orient {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "egcf_tile" && [$inst getOrient] eq "MX"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        puts "damage: [$inst getName] set to R0"
        break
      }
    }
  }
  sram_orient {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
        puts "damage: [$inst getName] flipped to [$inst getOrient]"
        break
      }
    }
  }
  tile_swap {
    set swapped {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "egcf_tile" && [regexp {tile\[[35]\]} [string map {\\ {}} [$inst getName]]]} {
        lappend swapped $inst [$inst getLocation]
      }
    }
    lassign $swapped first first_location second second_location
    $first setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    $first setLocation {*}$second_location
    $second setLocation {*}$first_location
    puts "damage: [$first getName] and [$second getName] swapped"
  }
  sram_pair_turned {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {stream\[[23]\]} [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
        puts "damage: [$inst getName] turned to [$inst getOrient]"
      }
    }
  }
  sram_rotated {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        puts "damage: [$inst getName] rotated to R180"
        break
      }
    }
  }
  chain_break {
    set count 0
    foreach inst [$block getInsts] {
      set si [$inst findITerm SI]
      if {$si ne "NULL" && [$si getNet] ne "NULL" && [incr count] == 100} {
        $si disconnect
        puts "damage: SI of [$inst getName] disconnected"
        break
      }
    }
  }
  default {
    puts "check_floorplan FAIL: unknown damage $damage"
    exit 3
  }
}

# outline
set width [um [expr {$die_xhi - $die_xlo}]]
set height [um [expr {$die_yhi - $die_ylo}]]
set aspect [expr {$width / $height}]
set aspect_target [dict get $target aspect]
puts [format "outline: die %.3f x %.3f um, aspect %.4f, target %.1f" $width $height $aspect $aspect_target]
if {abs($aspect / $aspect_target - 1.0) > 0.01} {
  fail_item [format "aspect %.4f is more than 1%% from %.1f" $aspect $aspect_target]
}

# utilization
set figures [measure_utilization $block]
set utilization [dict get $figures percent]
set utilization_target [dict get $target utilization]
if {$utilization_target eq ""} {
  puts [format "utilization: %.2f%% with taps, no target at this level" $utilization]
} else {
  puts [format "utilization: %.2f%% with taps, target %.1f%% +- %.1f" $utilization $utilization_target $band]
  if {abs($utilization - $utilization_target) > $band} {
    fail_item [format "utilization %.2f%% outside %.1f +- %.1f" $utilization $utilization_target $band]
  }
}

# keep-out
if {[dict get $target keepout]} {
  set keepout [keepout_rect $block]
  lassign $keepout xlo ylo xhi yhi
  puts [format "keep-out: x %.3f to %.3f, y %.3f to %.3f um" [um $xlo] [um $xhi] [um $ylo] [um $yhi]]
  set inside 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_rect [$inst getBBox]] $keepout]} {
      incr inside
      if {$inside <= 5} {
        fail_item "[$inst getName] ([[$inst getMaster] getName]) overlaps the keep-out"
      }
    }
  }
  puts "keep-out: $inside instances overlap it"
  set keepout_area [expr {($xhi - $xlo) * ($yhi - $ylo)}]

  # keep the later stages' cells out
  # A hard placement blockage covers it and no row enters it.
  set rects {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend rects [box_rect [$blockage getBBox]]
    }
  }
  set covered [expr {[union_area $rects $keepout] / $keepout_area}]
  puts [format "keep-out: placement blockage covers %.1f%%" [expr {100.0 * $covered}]]
  if {$covered < 1.0 - 1e-9} {
    fail_item "placement blockage does not cover the keep-out"
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box_rect [$row getBBox]] $keepout]} {
      incr rows
      if {$rows <= 5} {
        fail_item "row [$row getName] reaches into the keep-out"
      }
    }
  }
  puts "keep-out: $rows rows reach into it"

  # count only blockages that stop every net
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set rects {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$obstruction isFillObstruction] || [$obstruction isSlotObstruction] || [$obstruction isExceptPGNetsObstruction]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend rects [box_rect $box]
      }
    }
    set covered [expr {[union_area $rects $keepout] / $keepout_area}]
    puts [format "keep-out: %s routing blockage covers %.1f%%" $layer [expr {100.0 * $covered}]]
    if {$covered < 1.0 - 1e-9} {
      fail_item "$layer routing blockage does not cover the keep-out"
    }
  }
}

# pin sides
set tolerance [expr {[$block getDbUnitsPerMicron] / 2}]
set sides [dict create]

# spine and north level of the top, from its tiles
if {[dict get $target keepout]} {
  set spine_bottom $die_ylo
  set spine_top $die_yhi
  set north_east $die_xlo
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "egcf_tile"} {
      continue
    }
    lassign [box_rect [$inst getBBox]] xlo ylo xhi yhi
    if {$ylo > ($die_ylo + $die_yhi) / 2} {
      set spine_top [expr {min($spine_top, $ylo)}]
      set north_east [expr {max($north_east, $xhi)}]
    } else {
      set spine_bottom [expr {max($spine_bottom, $yhi)}]
    }
  }
  puts [format "pins: spine from %.3f to %.3f um, north level east end at %.3f um" \
    [um $spine_bottom] [um $spine_top] [um $north_east]]
}
set clock_pins [dict get $target clock_pins]
set clock_west [dict create]
set north_other ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} [dict get $target pins] {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fail_item "pin $name has no side rule"
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail_item "pin $name is not placed"
    continue
  }
  lassign [box_rect [$bterm getBBox]] xlo ylo xhi yhi
  set distances [dict create west [expr {$xlo - $die_xlo}] east [expr {$die_xhi - $xhi}] \
    south [expr {$ylo - $die_ylo}] north [expr {$die_yhi - $yhi}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[dict get $distances $side] > $tolerance} {
    fail_item "pin $name is not on an edge"
    continue
  }
  dict incr sides $side
  if {$side ne $expected} {
    fail_item "pin $name is on the $side edge, expected $expected"
    continue
  }

  # layers of the edge
  set allowed [dict get $target pin_layers $side]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        fail_item "pin $name is on $layer, expected [join $allowed { or }] on the $side edge"
      }
    }
  }

  # position along the edge
  # West and east pins stand at the spine's ends, north pins between the north level and the
  # keep-out, and the clock and reset pins east of every other north pin, next to the PLL.
  if {![dict get $target keepout]} {
    continue
  }
  if {$side eq "north" && $xhi > [lindex $keepout 0]} {
    fail_item "pin $name is on the north edge above the keep-out"
  } elseif {$side eq "north" && $xlo < $north_east} {
    fail_item "pin $name is on the north edge above the north level"
  } elseif {$side eq "east" && $yhi > [lindex $keepout 1]} {
    fail_item "pin $name is on the east edge beside the keep-out"
  } elseif {$side in {west east} && ($ylo < $spine_bottom || $yhi > $spine_top)} {
    fail_item "pin $name is outside the spine's $side end"
  }
  if {$side eq "north" && $name in $clock_pins} {
    dict set clock_west $name $xlo
  } elseif {$side eq "north" && ($north_other eq "" || $xhi > [lindex $north_other 1])} {
    set north_other [list $name $xhi]
  }
}
puts "pins: [join [lmap {side count} $sides {string cat "$count $side"}] {, }]"
dict for {name x} $clock_west {
  if {$north_other ne "" && $x < [lindex $north_other 1]} {
    fail_item "pin $name is not next to the keep-out: [lindex $north_other 0] stands east of it"
  }
}
if {[llength $clock_pins] > 0 && $north_other ne ""} {
  puts [format "pins: %s on the north edge from %.3f um, east of every other north pin (%s at %.3f um)" \
    [join [dict keys $clock_west] {, }] [um [tcl::mathfunc::min {*}[dict values $clock_west] $die_xhi]] \
    [lindex $north_other 0] [um [lindex $north_other 1]]]
}

# macro orientation
if {$level eq "egcf_top"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      egcf_tile {lappend tiles $inst}
      fakeregfile_64x64 {lappend srams $inst}
    }
  }
  puts "macros: [llength $tiles] tiles, [llength $srams] register files"
  if {[llength $tiles] != 8 || [llength $srams] != 10} {
    fail_item "expected 8 tiles and 10 register files"
  }

  # tiles: 2:1, the north level (above the die's middle) mirrored about x, the others upright
  foreach inst $tiles {
    set master [$inst getMaster]
    set ratio [expr {double([$master getWidth]) / [$master getHeight]}]
    if {abs($ratio / 2.0 - 1.0) > 0.01} {
      fail_item [format "tile [$inst getName] is %.4f:1, not 2:1" $ratio]
    }
    set box [$inst getBBox]
    set expected [expr {[$box yMin] > ($die_ylo + $die_yhi) / 2 ? "MX" : "R0"}]
    puts [format "macros: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    if {[$inst getOrient] ne $expected} {
      fail_item "[$inst getName] is [$inst getOrient], expected $expected"
    }
  }

  # tiles on the snake: T0 to T2 west to east on the south level, T3 to T5 back east to west on
  # the middle level, T6 and T7 west to east on the north level
  set snake {}
  foreach y [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] yMin}]] {
    set row_tiles {}
    foreach inst $tiles {
      if {[[$inst getBBox] yMin] == $y} {
        set index [expr {[regexp {tile\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index] ? $index : "?"}]
        lappend row_tiles [list [[$inst getBBox] xMin] $index]
      }
    }
    lappend snake [join [lmap item [lsort -integer -index 0 $row_tiles] {lindex $item 1}]]
  }
  puts "macros: tiles by level from the south, west to east: [join $snake { / }]"
  if {$snake ne {{0 1 2} {5 4 3} {6 7}}} {
    fail_item "tiles stand as [join $snake { / }], expected the snake 0 1 2 / 5 4 3 / 6 7"
  }

  # register files: pairs whose pin edges face each other
  set facing [dict create]
  foreach inst $srams {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [box_rect [$iterm getBBox]]
      }
    }
    lassign [box_rect [$inst getBBox]] xlo ylo xhi yhi
    set pin_x [expr {([tcl::mathfunc::min {*}[lmap rect $pins {lindex $rect 0}]] + [tcl::mathfunc::max {*}[lmap rect $pins {lindex $rect 2}]]) / 2.0}]
    dict set facing $inst [expr {$pin_x - $xlo < $xhi - $pin_x ? "west" : "east"}]
  }
  set paired [dict create]
  foreach inst $srams {
    if {[dict get $facing $inst] ne "east"} {
      continue
    }
    lassign [box_rect [$inst getBBox]] xlo ylo xhi yhi
    set partner ""
    foreach other $srams {
      lassign [box_rect [$other getBBox]] oxlo oylo oxhi oyhi
      if {[dict get $facing $other] eq "west" && $oxlo >= $xhi && $oylo < $yhi && $ylo < $oyhi
          && ($partner eq "" || $oxlo < [lindex [box_rect [$partner getBBox]] 0])} {
        set partner $other
      }
    }
    if {$partner ne "" && ![dict exists $paired $partner]} {
      dict set paired $inst $partner
      dict set paired $partner $inst
      set gap [um [expr {[lindex [box_rect [$partner getBBox]] 0] - $xhi}]]
      puts [format "macros: pair %s %s and %s %s, %.3f um channel" [$inst getName] [$inst getOrient] \
        [$partner getName] [$partner getOrient] $gap]
    }
  }
  foreach inst $srams {
    if {![dict exists $paired $inst]} {
      fail_item "[$inst getName] ([$inst getOrient], pins [dict get $facing $inst]) has no mirrored partner facing it"
    }
  }

  # register files: stream 2k mirrored about y beside stream 2k + 1 upright, in row order
  set streams [dict create]
  foreach inst $srams {
    if {[regexp {stream\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      dict set streams $inst $index
    } else {
      fail_item "[$inst getName] has no stream index in its name"
    }
  }
  foreach inst [dict keys $streams] {
    set index [dict get $streams $inst]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      fail_item "[$inst getName] is [$inst getOrient], expected $expected"
    }
    if {[dict exists $paired $inst] && [dict exists $streams [dict get $paired $inst]]
        && [dict get $streams [dict get $paired $inst]] != ($index ^ 1)} {
      fail_item "[$inst getName] faces [[dict get $paired $inst] getName], expected stream [expr {$index ^ 1}]"
    }
  }
  set order [lmap item [lsort -integer -index 0 [lmap {inst index} $streams {list [[$inst getBBox] xMin] $index}]] {
    lindex $item 1
  }]
  puts "macros: register files west to east: streams [join $order {, }]"
  if {$order ne [lsort -integer $order]} {
    fail_item "register files stand in stream order [join $order {, }], expected row order"
  }
}

# storage cells
set census [dict create scan 0 async 0 plain 0]
set unscanned_enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set kind [flop_kind $master_name]
  if {$kind ne ""} {
    dict incr census $kind
    if {$kind eq "plain"} {
      fail_item "[$inst getName] ($master_name) is not a scan flop"
    }
  }
  if {$kind eq "scan" || [string match ICG* $master_name]} {
    set source [root_port [[$inst findITerm SE] getNet] 0]
    if {$source ne "scan_en"} {
      incr unscanned_enables
      if {$unscanned_enables <= 5} {
        fail_item "SE of [$inst getName] comes from $source, not scan_en"
      }
    }
  }
}
puts "flops: [dict get $census scan] scan, [dict get $census async] asynchronous, [dict get $census plain] other"
if {[dict get $census async] != [dict get $target async_flops]} {
  fail_item "[dict get $census async] DFFASRHQN flops, expected [dict get $target async_flops]"
}
if {$unscanned_enables > 0} {
  fail_item "$unscanned_enables scan enables not driven by scan_en"
}

# scan chains
set chains {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    set chain [trace_chain $bterm]
    lappend chains [list [$bterm getName] [dict get $chain end] [dict get $chain members]]
  }
}
set stitched 0
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    if {![[$inst getMaster] isBlock]} {
      set stitched 1
    }
  }
}
if {$stitched == 0} {
  puts "chains: not stitched yet, no scan input reaches a flop of this level"
} else {
  set on_chain 0
  set own [dict create]
  set through_tiles 0
  foreach chain [lsort -dictionary -index 0 $chains] {
    lassign $chain input output members
    set flops {}
    set macros 0
    foreach inst $members {
      if {[[$inst getMaster] isBlock]} {
        incr macros
      } else {
        lappend flops $inst
      }
    }
    incr on_chain [llength $flops]
    set clocks [lsort -unique [lmap inst $flops {root_port [[$inst findITerm CLK] getNet] 1}]]
    set clock_text [expr {[llength $clocks] ? "clock [join $clocks {, }]" : "no top clock"}]
    puts "chains: $input to $output, [llength $flops] flops, $macros macros, $clock_text"
    regsub {^scan_in} $input scan_out expected_output
    if {$output ne $expected_output} {
      fail_item "$input ends at $output, expected $expected_output"
    }
    foreach inst $members {
      if {![[$inst getMaster] isBlock] && [flop_kind [[$inst getMaster] getName]] ne "scan"} {
        fail_item "[$inst getName] on $input is not a scan flop"
      }
    }
    if {$macros > 0} {
      incr through_tiles
      if {$macros != 1 || [llength $flops] > 0} {
        fail_item "$input passes $macros macros and [llength $flops] top flops, expected one tile alone"
      }
    } elseif {[llength $clocks] > 1} {
      fail_item "$input mixes clocks [join $clocks {, }]"
    } elseif {[llength $clocks] == 1} {
      dict incr own [lindex $clocks 0]
    }
  }
  set missed [expr {[dict get $census scan] - $on_chain}]
  puts "chains: $on_chain of [dict get $census scan] scan flops on a chain, $through_tiles chains through tiles"
  if {$missed != 0} {
    fail_item "$missed scan flops are on no chain"
  }
  if {$through_tiles != [dict get $target tile_chains]} {
    fail_item "$through_tiles chains pass a tile, expected [dict get $target tile_chains]"
  }
  dict for {clock count} [dict get $target own_chains] {
    set found [expr {[dict exists $own $clock] ? [dict get $own $clock] : 0}]
    if {$found != $count} {
      fail_item "$found chains of $clock, expected $count"
    }
  }
  if {[dict size $own] != [dict size [dict get $target own_chains]]} {
    fail_item "chains on clocks [dict keys $own], expected [dict keys [dict get $target own_chains]]"
  }
}

# routing layers in the database and the flow's settings
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set database_level [$block getMaxRoutingLayer]
set database_layer [expr {$database_level > 0 ? [[$tech findRoutingLayer $database_level] getName] : "unset"}]
puts "routing: database top signal layer $database_layer, target $top_layer"
if {$database_layer ne $top_layer} {
  fail_item "database top signal layer is $database_layer, expected $top_layer"
}
set settings_layer ""
set pattern "^\\\$\\([dict get $target build]\\)/%: export FLOW_SIGNAL_LAYERS := \\S+-(\\S+)"
regexp -line $pattern $settings_text -> settings_layer
puts "routing: FLOW_SIGNAL_LAYERS in $settings_name ends at [expr {$settings_layer eq "" ? "(not found)" : $settings_layer}]"
if {$settings_layer ne $top_layer} {
  fail_item "the flow's signal layers end at '$settings_layer', expected $top_layer"
}

# clock layers within the signal layers
set clock_level [$block getMaxLayerForClock]
set clock_layer [expr {$clock_level > 0 ? [[$tech findRoutingLayer $clock_level] getName] : "unset"}]
puts "routing: database top clock layer $clock_layer, at most $top_layer"
if {$clock_level <= 0 || $clock_level > $top_level} {
  fail_item "database top clock layer is $clock_layer, expected $top_layer or below"
}
set clock_setting ""
set pattern "^\\\$\\([dict get $target build]\\)/%: export FLOW_CLOCK_LAYERS := \\S+-(\\S+)"
regexp -line $pattern $settings_text -> clock_setting
puts "routing: FLOW_CLOCK_LAYERS in $settings_name ends at [expr {$clock_setting eq "" ? "(not found)" : $clock_setting}]"
set setting_layer [expr {$clock_setting eq "" ? "NULL" : [$tech findLayer $clock_setting]}]
if {$setting_layer eq "NULL" || [$setting_layer getRoutingLevel] <= 0 || [$setting_layer getRoutingLevel] > $top_level} {
  fail_item "the flow's clock layers end at '$clock_setting', expected $top_layer or below"
}

# verdict
if {$failures > 0} {
  puts "check_floorplan FAIL: $level, $failures items"
  exit 1
}
puts "check_floorplan PASS: $level"
