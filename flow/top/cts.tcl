# Top clock tree

source [file join $::env(FLOW_DIR) top top_stage.tcl]
source [file join $common_dir tree.tcl]
source [file join $top_flow_dir clock_tree.tcl]
open_top_stage
set block [ord::get_db_block]
set db [ord::get_db]
set tag [vt_tag [lindex $vt_flavours 0]]
set units [$block getDbUnitsPerMicron]

# tree cells
# The tree's cells are of the clock flavour, which takes a fifth to a third off each stage
# against the flops' own, and each gate is sized to its flops. The leaves are BUFx16f for up to 28
# flops, which in the tile kept the flops' clock slew within sign-off's 60 ps at TT where BUFx12
# with 40 reached 81 ps. The delay buffers that balance the tree stay in the flops' flavour.
set clock_tag [vt_tag $clock_flavour]
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_$clock_tag]
set drive_master [$db findMaster BUFx24_ASAP7_75t_$clock_tag]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_$clock_tag]
set large_gate_master [$db findMaster ICGx8DC_ASAP7_75t_$clock_tag]
set small_gate_master [$db findMaster ICGx5_ASAP7_75t_$clock_tag]
set delay_master [$db findMaster BUFx2_ASAP7_75t_[vt_tag [lindex $vt_flavours 0]]]
set leaf_fanout 28
set leaf_span [expr {40 * $units}]

# detach the macros' clock pins
# The tiles and the register files get taps of their own once the registers' tree stands.
set macro_pins {}
foreach clock {core_clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins detached"

# the middle level's band and the gaps beside and between its tiles
# The middle level has no rows: its vertical channels and the margins beside it hold wires only,
# so a tree cell can stand only above it (the spine) or below it (the channel north of the south
# level). The band runs from the bottom to the top of the middle-level tiles, and each gap is the
# x of the middle of a free strip of the core beside or between them.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match tile* [plain_name $inst]]} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set level_bottoms [lsort -integer -unique [lmap box $tile_boxes {lindex $box 1}]]
if {[llength $level_bottoms] != 3} {
  error "cts: expected three levels of tiles, found bottoms at $level_bottoms"
}
set middle_boxes [lsort -integer -index 0 [lsearch -all -inline -exact -index 1 $tile_boxes [lindex $level_bottoms 1]]]
set band_bottom [lindex $middle_boxes 0 1]
set band_top [lindex $middle_boxes 0 3]
set core_box [$block getCoreArea]
set edges [list [$core_box xMin]]
foreach box $middle_boxes {
  lappend edges [lindex $box 0] [lindex $box 2]
}
lappend edges [$core_box xMax]
set band_gaps [lmap {west east} $edges {expr {($west + $east) / 2}}]
puts [format "cts: middle level from %.2f to %.2f um, gaps at x = %s um" [expr {double($band_bottom) / $units}] \
  [expr {double($band_top) / $units}] [join [lmap x $band_gaps {format %.2f [expr {double($x) / $units}]}] {, }]]

# tree of one clock's registers
# Each branch has the same depth below the root: a trunk, then a clock gate or a regional buffer,
# then a leaf buffer by its flops. The gates and the regional buffers stand by their leaves and
# the trunks by their gates and regions, so that the long wires are driven by the strongest cells.
# Leaves below the middle level get regional buffers of their own there, which hang on the root
# by a chain through a gap (see repeat_wire): a region in the spine reached them only by a wire
# that went round a middle-level tile unrepeated (130 um, 175 ps of slew at SS), and their flops
# came 66 ps after the mean, against sign-off's 44.55 ps for registers on port paths.
proc register_tree {clock prefix trunk_fanout} {
  global block leaf_master drive_master large_gate_master small_gate_master leaf_fanout leaf_span band_bottom
  set clock_net [[$block findBTerm $clock] getNet]
  set regions {}

  # gated branches
  set index 0
  foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set flops [net_loads $gated]
    $gate swapMaster [expr {[llength $flops] >= 250 ? $large_gate_master : $small_gate_master}]
    set leaves [build_level $gated $flops $leaf_fanout $leaf_master ${prefix}_gate${index}_leaf $leaf_span]
    place_at $gate {*}[mean_place $leaves]
    lappend regions $gate
    foreach leaf $leaves {
      if {[lindex $leaf 2] < $band_bottom} {
        puts "cts: warning: [$gate getName] has a leaf below the middle level, which its wire reaches round a tile"
        break
      }
    }
    puts "cts: [$gate getName] ([[$gate getMaster] getName]) drives [llength $leaves] leaves"
    incr index
  }

  # free branch
  set free_net [odb::dbNet_create $block ${prefix}_free_net]
  set free_loads {}
  foreach load [net_loads $clock_net] {
    if {![string match ICG* [[[[lindex $load 0] getInst] getMaster] getName]]} {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $free_net
      lappend free_loads $load
    }
  }
  set leaves [build_level $free_net $free_loads $leaf_fanout $leaf_master ${prefix}_free_leaf $leaf_span]
  set spine_leaves {}
  set south_leaves {}
  foreach leaf $leaves {
    if {[lindex $leaf 2] < $band_bottom} {
      lappend south_leaves $leaf
    } else {
      lappend spine_leaves $leaf
    }
  }
  set middle [build_level $free_net $spine_leaves 8 $drive_master ${prefix}_free_region]
  foreach region $middle {
    [lindex $region 0] disconnect
    [lindex $region 0] connect $clock_net
    lappend regions [[lindex $region 0] getInst]
  }
  set south {}
  if {[llength $south_leaves] > 0} {
    set south [build_level $free_net $south_leaves 8 $drive_master ${prefix}_south_region]
    foreach region $south {
      [lindex $region 0] disconnect
      lappend regions [[lindex $region 0] getInst]
    }
  }
  odb::dbNet_destroy $free_net
  puts "cts: [llength $free_loads] ungated flops of $clock drive [llength $leaves] leaves through [llength $middle] regional buffers,\
    and [llength $south_leaves] leaves below the middle level through [llength $south]"

  # trunks and root
  set loads [net_loads $clock_net]
  if {[llength $loads] > $trunk_fanout} {
    set trunks [build_level $clock_net $loads $trunk_fanout $drive_master ${prefix}_trunk]
    puts "cts: [llength $trunks] trunks of $clock"
  }
  set root [build_level $clock_net [net_loads $clock_net] 1000 $drive_master ${prefix}_root]
  set root_inst [[lindex $root 0 0] getInst]
  foreach region $south {
    [lindex $region 0] connect [[$root_inst findITerm Y] getNet]
  }
  return [list $root_inst $regions]
}

lassign [register_tree core_clk clock_core 6] core_root core_regions
lassign [register_tree ring_clk clock_ring 6] ring_root ring_regions

# pin buffer
# The pin buffer stands at the head of the channel between the middle and east tiles of the
# north and middle levels, west of the keep-out. Its wires to the registers' root and to the
# tiles' group buffers run down that channel and then along the spine or the channel between
# the south and middle levels, so that none crosses a tile.
set core_net [[$block findBTerm core_clk] getNet]
set channel_x 0
foreach inst [$block getInsts] {
  if {[plain_name $inst] in {tile[3].u_tile tile[4].u_tile}} {
    set box [$inst getBBox]
    lappend channel_edges [$box xMin] [$box xMax]
  }
}
set channel_edges [lsort -integer $channel_edges]
set channel_x [expr {([lindex $channel_edges 1] + [lindex $channel_edges 2]) / 2}]
lassign [pin_centre [$block findBTerm core_clk]] pin_x pin_y
set pin_buffer [clock_buffer $drive_master clock_core_pin $core_net $channel_x [expr {$pin_y - 3 * $units}]]
[$core_root findITerm A] disconnect
[$core_root findITerm A] connect [[$pin_buffer findITerm Y] getNet]
puts [format "cts: pin buffer in the channel at x = %.2f um" [expr {double($channel_x) / $units}]]

# macro taps
# Each tile and each register file gets a tap buffer by its clock pin. The tiles' taps hang on
# group buffers, one for each row, which the pin buffer drives, so that they part from the
# registers' tree early. The register files' taps hang on the registers' root.
set tap_offset [expr {2 * $units}]
set groups {}
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  lassign [pin_centre $iterm] x y
  set box [$macro getBBox]
  if {[string match tile* [plain_name $macro]]} {
    set group tiles_[expr {$y / $units}]
  } else {
    set group srams
  }
  set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? $y + $tap_offset : $y - $tap_offset}]
  dict lappend groups $group [list $iterm $x $y]
}
set macro_root_net [[$pin_buffer findITerm Y] getNet]
set register_root_net [[$core_root findITerm Y] getNet]
set taps {}
set group_index 0
dict for {group pins} $groups {
  if {$group ne "srams"} {
    set group_buffer [clock_buffer $drive_master clock_macro_group$group_index $macro_root_net {*}[mean_place $pins]]
  }
  set by_macro {}
  foreach pin $pins {
    dict lappend by_macro [[[lindex $pin 0] getInst] getName] $pin
  }
  set tap_index 0
  dict for {macro macro_pins_here} $by_macro {
    lassign [lindex $macro_pins_here 0] iterm x y
    if {$group eq "srams"} {
      set source $register_root_net
    } else {
      set source [[$group_buffer findITerm Y] getNet]
    }
    set tap [clock_buffer $tap_master clock_macro_tap${group_index}_$tap_index $source $x $y]
    foreach pin $macro_pins_here {
      [lindex $pin 0] connect [[$tap findITerm Y] getNet]
    }
    lappend taps [list $tap $group]
    incr tap_index
  }
  puts "cts: group $group of [dict size $by_macro] macros"
  incr group_index
}
global_connect

# repeat the long wires of the upper tree and the regions
# No buffer drives more than 60 um of wire to one load, since the root's net reached 165 ps of
# slew at SS with 140 um, against the 89 ps limit. Each far load gets its own chain, along x
# first and then y, or y first where order says so (for the register files' taps, every load
# whose name matches the pattern), which keeps the chains off the tiles and register files.
# A load on the other side of the middle level is reached through the gap that makes the path
# shortest: along y to the band's edge, along that edge to the gap, across the band, and along
# the far edge and then y to the load. Repeaters stand at both ends of the crossing, which is
# the only stretch longer than 60 um (the band's height and 2.5 um on either side, 63.3 um), and
# evenly along the legs on either side.
set repeater_span [expr {60 * $units}]
set repeater_count 0
set band_clearance [expr {round(2.5 * $units)}]

# point at a distance along a path of corners
proc path_point {corners along} {
  foreach {x y} [lindex $corners 0] break
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set leg [expr {abs($x1 - $x) + abs($y1 - $y)}]
    if {$along <= $leg} {
      set fraction [expr {$leg == 0 ? 0.0 : double($along) / $leg}]
      return [list [expr {round($x + ($x1 - $x) * $fraction)}] [expr {round($y + ($y1 - $y) * $fraction)}]]
    }
    set along [expr {$along - $leg}]
    set x $x1
    set y $y1
  }
  return [list $x $y]
}

# length of a path of corners
proc path_length {corners} {
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# repeater places along a path: evenly, none more than a span apart, with or without one at its end
proc path_places {corners with_end} {
  global repeater_span
  set length [path_length $corners]
  set pieces [expr {max(1, int(ceil(double($length) / $repeater_span)))}]
  set places {}
  for {set index 1} {$index < $pieces + ($with_end ? 1 : 0)} {incr index} {
    lappend places [path_point $corners [expr {double($length) * $index / $pieces}]]
  }
  return $places
}

# repeater places from a driver to a load on the other side of the middle level
proc crossing_places {x0 y0 x1 y1} {
  global band_gaps band_top band_bottom band_clearance
  set gap [lindex $band_gaps 0]
  foreach x $band_gaps {
    if {abs($x0 - $x) + abs($x1 - $x) < abs($x0 - $gap) + abs($x1 - $gap)} {
      set gap $x
    }
  }
  set north_edge [expr {$band_top + $band_clearance}]
  set south_edge [expr {$band_bottom - $band_clearance}]
  lassign [expr {$y0 > $y1 ? [list $north_edge $south_edge] : [list $south_edge $north_edge]}] near far
  set places [path_places [list [list $x0 $y0] [list $x0 $near] [list $gap $near]] 1]
  lappend places [list $gap $far]
  lappend places {*}[path_places [list [list $gap $far] [list $x1 $far] [list $x1 $y1]] 0]
  return $places
}

proc repeat_wire {net order {pattern *}} {
  global repeater_span repeater_count tap_master band_top band_bottom
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  lassign [pin_centre $driver] x0 y0
  foreach load [net_loads $net] {
    lassign $load iterm x1 y1
    if {($y0 > $band_top && $y1 < $band_bottom) || ($y1 > $band_top && $y0 < $band_bottom)} {
      set places [crossing_places $x0 $y0 $x1 $y1]
    } else {
      set y_first [expr {$order eq "y" && [string match $pattern [[$iterm getInst] getName]]}]
      set corner [expr {$y_first ? [list $x0 $y1] : [list $x1 $y0]}]
      if {abs($x1 - $x0) + abs($y1 - $y0) <= $repeater_span} {
        continue
      }

      # evenly spaced, and the corner itself
      set places [path_places [list [list $x0 $y0] $corner [list $x1 $y1]] 0]
      set first_leg [expr {abs([lindex $corner 0] - $x0) + abs([lindex $corner 1] - $y0)}]
      if {$first_leg > 0 && $first_leg < abs($x1 - $x0) + abs($y1 - $y0) && $corner ni $places} {
        set along_places [lmap place $places {path_length [list [list $x0 $y0] $place]}]
        set index 0
        while {$index < [llength $along_places] && [lindex $along_places $index] < $first_leg} {
          incr index
        }
        set places [linsert $places $index $corner]
      }
    }
    set source $net
    foreach place $places {
      set repeater [clock_buffer $tap_master clock_repeater$repeater_count $source {*}$place]
      set source [[$repeater findITerm Y] getNet]
      incr repeater_count
    }
    $iterm disconnect
    $iterm connect $source
  }
}
repeat_wire $macro_root_net y
repeat_wire $register_root_net y clock_macro_tap*
foreach net [$block getNets] {
  if {[string match clock_core_trunk_*_net [$net getName]] || [string match clock_macro_group*_net [$net getName]]
      || [string match clock_ring_root*_net [$net getName]] || [string match clock_*_region_*_net [$net getName]]} {
    repeat_wire $net x
  }
}
puts "cts: $repeater_count repeaters on the upper tree"
global_connect

# move the tree's cells off the rails' ends beside the macros
# The rows stop 2 um from each macro's side, and their M1 and M2 rails first meet an M5 strap
# up to one strap pitch (5.4 um) further on. A tap legalized to such a rail's end drew the top's
# worst VSS drop, 11.4 mV, of which 5.5 mV lay along the rail. Every tree cell that overlaps a
# register file's rows or ends within that reach of its side, the taps placed at their pins
# among them, moves to the nearer side, one strap pitch beyond the rows' cut. The tiles are left
# out: a tree cell over a tile goes to the rows above or below it, and moved sideways across a
# tile's width, the cells lengthened the tree by some 35 ps.
set row_halo [expr {round(2.0 * $units)}]
set rail_reach [expr {round(5.4 * $units)}]
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clock_* [$inst getName]]} {
    continue
  }
  foreach macro $macro_boxes {
    set box [$inst getBBox]
    if {[$box yMax] <= [$macro yMin] - $row_halo || [$box yMin] >= [$macro yMax] + $row_halo} {
      continue
    }
    set east_x [expr {[$macro xMax] + $row_halo + $rail_reach}]
    set west_x [expr {[$macro xMin] - $row_halo - $rail_reach - [$box getDX]}]
    if {[$box xMin] >= $east_x || [$box xMin] <= $west_x} {
      continue
    }
    set east_x [expr {min($east_x, [$core_box xMax] - [$box getDX])}]
    set west_x [expr {max($west_x, [$core_box xMin])}]
    set x [expr {$east_x - [$box xMin] < [$box xMin] - $west_x ? $east_x : $west_x}]
    $inst setLocation $x [$box yMin]
    incr moved
  }
}
puts "cts: $moved tree cells moved off the rails' ends beside the macros"

# insert a delay buffer ahead of an input pin
set delay_count 0
proc insert_ahead {iterm} {
  global delay_master delay_count
  set buffer [clock_buffer $delay_master clock_delay$delay_count [$iterm getNet] {*}[centre [$iterm getInst]]]
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  incr delay_count
}

# balance the regions of each clock on the mean of SS and FF
# A regional buffer whose flops see the clock more than one delay buffer before the latest
# region's gets delay buffers ahead of it. The far regions' wires do not speed up at FF as the
# cells do, and balanced at SS alone they came 30 ps late at FF, where hold is judged.
set delay_step 25.0
set tap_delay_step 19.0
set_propagated_clock [all_clocks]
foreach regions [list $core_regions $ring_regions] {
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [lmap region $regions {
      expr {([sta::time_sta_ui [sink_arrival_at $region slow]] + [sta::time_sta_ui [sink_arrival_at $region fast]]) / 2.0}
    }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "cts: regions from %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] $latest]
    set changes 0
    foreach region $regions arrival $arrivals {
      set lead [expr {$latest - $arrival}]
      if {$lead > $delay_step} {
        for {set index 0} {$index < round($lead / $delay_step)} {incr index} {
          insert_ahead [clock_input $region]
        }
        incr changes
      }
    }
    if {$changes == 0} {
      break
    }
  }
}

# tile insertion delay from its views
# A tile's registers sit its mean clock arrival behind its clock pin, which the tile's views
# give for each corner. The top sets them 40 ps (20 ps at FF) behind its own registers on
# purpose: paths into the tiles are the tight ones. With the trees of release 1.2 the lag still
# pays: without it the tree stage started at -41.3 ps of setup, the registers' mean came 21 ps
# later (the tiles' taps set it) and hold repair took 1,002 buffers, against -14.2 ps, 481 ps
# and 940 buffers with it.
array set tile_lag {slow 40.0 fast 20.0}
foreach corner {slow fast} {
  set channel [open [file rootname $tile_lib($corner)].clock]
  if {![regexp {^core_clk ([0-9.]+)} [read $channel] -> arrival]} {
    error "cts: no core_clk arrival in [file rootname $tile_lib($corner)].clock"
  }
  close $channel
  set tile_insertion($corner) [expr {$arrival - $tile_lag($corner)}]
  puts [format "cts: tile registers %.1f ps behind the pin at %s, target lag %.1f ps" $arrival $corner $tile_lag($corner)]
}

# balance the taps against the registers at both corners
# The register files are clocked ahead of their registers to give their inputs the hold time
# they need (60 ps at SS, 35 at FF). The top's long wires do not speed up at FF as the cells do,
# so no tap can meet its target at both corners: each is set so that its misses at the two
# corners are equal and opposite. Taps that come too early get delay buffers ahead of them. If a
# tile's tap comes too late, the registers' root gets them instead.
array set sram_lead {slow 60.0 fast 35.0}
for {set round 1} {$round <= 16} {incr round} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set mean($corner) [mean_clock_arrival core_clk $corner]
  }
  set worst_late -1000.0
  set leads {}
  foreach entry $taps {
    lassign $entry tap group
    set lead 0.0
    foreach corner {slow fast} {
      set target [expr {[string match tiles* $group] ? $mean($corner) - $tile_insertion($corner)
        : $mean($corner) - $sram_lead($corner)}]
      set lead [expr {$lead + ($target - [sta::time_sta_ui [sink_arrival_at $tap $corner]]) / 2.0}]
    }
    if {[string match tiles* $group]} {
      set worst_late [expr {max($worst_late, -$lead)}]
    }
    lappend leads $lead
  }
  puts [format "cts: round %d, register mean %.1f ps SS, %.1f ps FF, latest tile tap %.1f ps behind its target" \
    $round $mean(slow) $mean(fast) $worst_late]
  if {$worst_late > 12.0} {
    for {set index 0} {$index < max(1, round($worst_late / $tap_delay_step))} {incr index} {
      insert_ahead [$core_root findITerm A]
    }
    continue
  }
  set changes 0
  foreach entry $taps lead $leads {
    if {$lead > 0.6 * $tap_delay_step} {
      for {set index 0} {$index < max(1, round($lead / $tap_delay_step))} {incr index} {
        insert_ahead [[lindex $entry 0] findITerm A]
      }
      incr changes
    }
  }
  if {$changes == 0} {
    break
  }
}
detailed_placement
global_connect

# tree report
# Each regional buffer is given with the mean arrival of its flops, each tap with its macro pins',
# at SS and at FF.
estimate_parasitics -placement
set file [file join $::env(STAGE_REPORTS) clock_tree.rpt]
report_clock_latency > $file
report_clock_skew >> $file
report_clock_skew -hold >> $file
set channel [open $file a]
foreach corner {slow fast} {
  puts $channel [format "register mean arrival, %s: core_clk %.1f ps, ring_clk %.1f ps" $corner \
    [mean_clock_arrival core_clk $corner] [mean_clock_arrival ring_clk $corner]]
}
sta::worst_slack_cmd max
foreach buffer [concat $core_regions $ring_regions [lmap entry $taps {lindex $entry 0}]] {
  puts $channel [format "%-28s %-22s %6.1f ps SS %6.1f ps FF" [$buffer getName] [[$buffer getMaster] getName] \
    [sta::time_sta_ui [sink_arrival_at $buffer slow]] [sta::time_sta_ui [sink_arrival_at $buffer fast]]]
}
close $channel
puts "cts: $delay_count delay buffers, $repeater_count repeaters"

# constraints with the tree's clock arrival
time_built_tree
write_db [file join $::env(STAGE_REPORTS) tree.odb]

# setup and hold repair
repair_after_tree

report_stage cts
save_stage
