# Top floorplan

source [file join $::env(FLOW_DIR) top top_stage.tcl]

# netlist and constraints
read_top_layout_views
read_top_timing_views
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
set_dont_use $dont_use_cells
read_constraints $::env(STAGE_SDC)
set block [ord::get_db_block]

# find the macros by master and name
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq "egcf_tile" && [regexp {tile\[(\d+)\]\.u_tile$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {stream\[(\d+)\]\.u_sram[./]u_macro$} $name -> index]} {
    dict set srams $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 1 "macro $name ($master) matches no placement rule"
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 10} {
  utl::error FLW 2 "found [dict size $tiles] tiles and [dict size $srams] register files, expected 8 and 10"
}

# main numbers
# Three tile columns with two channels and an edge margin on each side set the width, and the
# outline is 1.4 times as wide as high.
set margin 6.0
set channel 12.0
set aspect 1.4
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set die_width [expr {2 * $margin + 3 * $tile_width + 2 * $channel}]
set die_height [expr {$die_width / $aspect}]
puts [format "tile %.3f x %.3f um, die %.3f x %.3f um" $tile_width $tile_height $die_width $die_height]

# levels of the snake
set south_y $margin
set middle_y [expr {$margin + $tile_height + $channel}]
set north_y [expr {$die_height - $margin - $tile_height}]
set spine_bottom [expr {$middle_y + $tile_height}]
set spine_top $north_y
puts [format "spine %.3f to %.3f um, %.3f um high" $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}]]

# PLL keep-out at the northeast corner
set keepout_x [expr {0.75 * $die_width}]
set keepout_y [expr {$die_height * 2.0 / 3.0}]
puts [format "keep-out x >= %.3f um, y >= %.3f um" $keepout_x $keepout_y]
if {$keepout_y <= $spine_bottom} {
  utl::error FLW 3 "the keep-out reaches down into the middle level"
}

# initialize the rows
# The core stands four rows (1.08 um) inside the die edge, clear of the pins.
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_parasitics

# place the tiles on the snake
# T0 to T2 run west to east on the south level, T3 to T5 back east to west on the middle level, and
# T6 and T7 sit on the north level, mirrored so that their pin edge faces the spine.
dict for {index inst} $tiles {
  set level [expr {$index / 3}]
  if {$level == 1} {
    set column [expr {2 - $index % 3}]
  } else {
    set column [expr {$index % 3}]
  }
  set x [expr {$margin + $column * ($tile_width + $channel)}]
  set y [lindex [list $south_y $middle_y $north_y] $level]
  set orientation [expr {$level == 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# check the north level against the keep-out
foreach index {6 7} {
  set box [[dict get $tiles $index] getBBox]
  if {[microns [$box xMax]] > $keepout_x} {
    utl::error FLW 4 "tile $index reaches into the keep-out"
  }
}

# place the register files in the spine
# Streams go west to east in row order, in pairs: the even one mirrored (pins east), the odd one
# upright (pins west), so that each pair's pins face a shared channel for their registers.
# The first pair stands behind a column for the input gearboxes.
set gearbox_width 12.0
set sram_channel 20.0
set pair_gap 2.0
set sram_master [[dict get $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_y [expr {$spine_bottom + ($spine_top - $spine_bottom - $sram_height) / 2.0}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
dict for {index inst} $srams {
  set pair [expr {$index / 2}]
  set x [expr {$margin + $gearbox_width + $pair * ($pair_width + $pair_gap)}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $sram_width + $sram_channel}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
}
set sram_east [expr {$margin + $gearbox_width + 5 * $pair_width + 4 * $pair_gap}]
if {$sram_east > $keepout_x} {
  utl::error FLW 5 "the register files reach under the keep-out"
}

# fix the macros and report them
foreach inst [concat [dict values $tiles] [dict values $srams]] {
  set box [$inst getBBox]
  $inst setPlacementStatus FIRM
  puts [format "macro %-32s %-3s (%8.3f %8.3f) (%8.3f %8.3f)" [plain_name $inst] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# block the keep-out
# No cell, no macro and no wire of any net on M1 to M7 may enter it; M8 and M9 cross it.
set keepout [list [database_units $keepout_x] [database_units $keepout_y] \
  [database_units $die_width] [database_units $die_height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# pin regions by edge
source [file join $top_flow_dir pins.tcl]

# unit regions
# The packer takes the spine's east end under the keep-out, 45 um wide beside the tob pins, which
# holds its 3,000 cells near 35% with their buffers. The ring side of the configuration ring
# (every ring_clk register, its synchronizers included) stands between T7 and the keep-out, under
# the ring pins, and leaves the strip under the clock and reset pins to the core reset
# synchronizer. Both are fences, since the placer's inclusive regions diverge; buffers that repair
# adds to their nets stay outside.
proc unit_region {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {database_units $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-7s (%8.3f %8.3f) (%8.3f %8.3f), %d instances" $name {*}$box [llength $insts]]
}
set region_halo 2.0
set packer_cells {}
foreach inst [$block getInsts] {
  if {[string match u_packer/* [plain_name $inst]]} {
    lappend packer_cells $inst
  }
}
set packer_width 45.0
unit_region packer [list [expr {$die_width - $core_margin - $packer_width}] [expr {$spine_bottom + $region_halo}] \
  [expr {$die_width - $core_margin}] [expr {$keepout_y - $region_halo}]] $packer_cells
set ring_registers [lmap register [all_registers -clock [get_clocks ring_clk] -cells] {sta::sta_to_db_inst $register}]
unit_region ring [list [expr {$north_east + $region_halo}] [expr {$spine_top + $region_halo}] \
  [expr {$keepout_x - $clock_span - $region_halo}] [expr {$die_height - $core_margin}]] $ring_registers

# cut the rows at the keep-out
# The tap inserter cuts rows around macros only, so the rows under the blockage are shortened here.
set row_halo [database_units 2.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {([lindex $keepout 0] - $row_halo - $origin_x) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# insert taps and end caps
# Rows narrower than 14 um beside a macro get no tap, so they are removed: the vertical channels
# between tiles and the margins beside them hold wires only.
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_flavours 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# remove constant-driver fanout
set flavour [vt_tag [lindex $vt_flavours 0]]
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$flavour/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$flavour/H] 0]

# place the pins by edge
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# check and report
check_macros
report_stage floorplan
save_stage
