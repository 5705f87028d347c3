# Tile clock tree

source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $common_dir tree.tcl]
open_stage
set block [ord::get_db_block]
set db [ord::get_db]

# tree cells
# Each branch has three stages below the pin: the root, then a clock gate or
# a branch buffer, then a leaf buffer by its flops. The clock nets' wire
# capacitance costs more than any cell, so the gates sit in one cluster with
# the root near the pin, and each gate's net carries the wires out to its
# leaves. A gate of more than four leaves drives them through regional
# buffers, one for every four leaves, and stands a third of the way from the
# cluster to them, since its long wires broke the clock slew limit at SS. The
# leaves are BUFx16f for up to 28 flops: BUFx12 with 40 flops reached 81 ps
# at the flops at TT once routed, over sign-off's 60 ps. ICGx8DC drives
# the gates of 250 flops and more in about half the time of ICGx5, whose
# smaller clock pin lightens the root. The cells are of the clock flavour,
# which at placement took the mean arrival from 235 to 168 ps over LVT.
set clock_tag [vt_tag $clock_flavour]
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_$clock_tag]
set drive_master [$db findMaster BUFx24_ASAP7_75t_$clock_tag]
set region_master [$db findMaster BUFx16f_ASAP7_75t_$clock_tag]
set large_gate_master [$db findMaster ICGx8DC_ASAP7_75t_$clock_tag]
set small_gate_master [$db findMaster ICGx5_ASAP7_75t_$clock_tag]
set units [$block getDbUnitsPerMicron]
set leaf_fanout 28
set leaf_span [expr {40 * $units}]
set region_limit 4
set region_fanout 4
set branch_fanout 12
puts "cts: [$leaf_master getName] leaves of up to $leaf_fanout flops within 40 um, [$drive_master getName] root and branches"

# put the loads on each new net ahead of its buffer's output
set tree_loads_first 1

# cluster of gates
# It stands on the pin's vertical, four fifths of the way from the core's
# centre to its north edge. The root stands at the centre of its loads.
set clock_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set cluster_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set cluster_y [expr {([$core yMin] + [$core yMax]) / 2 + int(0.8 * ([$core yMax] - [$core yMin]) / 2)}]
set regions {}

# gated branches
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
foreach name $gates {
  set gate [$block findInst $name]
  set gated [[$gate findITerm GCLK] getNet]
  set flops [net_loads $gated]
  set index [lsearch -exact $gates $name]
  $gate swapMaster [expr {[llength $flops] >= 250 ? $large_gate_master : $small_gate_master}]
  set leaves [build_level $gated $flops $leaf_fanout $leaf_master clock_gate${index}_leaf $leaf_span]
  if {[llength $leaves] > $region_limit} {
    set drivers [build_level $gated $leaves $region_fanout $region_master clock_gate${index}_region]
    lassign [mean_place $drivers] x y
    place_at $gate [expr {($x + 2 * $cluster_x) / 3}] [expr {($y + 2 * $cluster_y) / 3}]
    lappend regions {*}[lmap driver $drivers {[lindex $driver 0] getInst}]
  } else {
    set drivers {}
    place_at $gate $cluster_x $cluster_y
    lappend regions $gate
  }
  puts "cts: $name ([[$gate getMaster] getName]) drives [llength $leaves] leaves through [llength $drivers] regional buffers"
}

# free branch
# The flops on the pin's net, the port registers among them, get branch
# buffers in place of a gate, so that they sit as deep as the gated ones.
set free_net [odb::dbNet_create $block clock_free_net]
set free_loads {}
foreach load [net_loads $clock_net] {
  if {![string match ICG* [[[[lindex $load 0] getInst] getMaster] getName]]} {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $free_net
    lappend free_loads $load
  }
}
set leaves [build_level $free_net $free_loads $leaf_fanout $leaf_master clock_free_leaf $leaf_span]
set branches [build_level $free_net $leaves $branch_fanout $drive_master clock_branch]
foreach branch $branches {
  [lindex $branch 0] disconnect
  [lindex $branch 0] connect $clock_net
  lappend regions [[lindex $branch 0] getInst]
}
odb::dbNet_destroy $free_net
puts "cts: [llength $free_loads] ungated flops drive [llength $leaves] leaves through [llength $branches] branch buffers"

# root at the centre of the gates and branch buffers
build_level $clock_net [net_loads $clock_net] 1000 $drive_master clock_root
global_connect
detailed_placement

# driver of a net, or the port that drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# flops of one chain in order, with the net into its head and the load at its tail
# The chain is followed through the buffers that placement put on it.
proc chain_flops {index} {
  global block
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net $head
  set flops {}
  while 1 {
    set next ""
    set frontier [list $net]
    while {$next eq "" && [llength $frontier]} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        } elseif {[string match BUF* $master]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {[llength $flops] == 0} {
      set head [[$next findITerm SI] getNet]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $head $flops]
}

# regional buffer above a flop
proc flop_region {flop} {
  set leaf [net_driver [[$flop findITerm CLK] getNet]]
  return [net_driver [[$leaf findITerm A] getNet]]
}

# order points by nearest neighbour from a start
proc nearest_order {items x y} {
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered [lindex $item 0]
    lassign [lrange $item 1 2] x y
  }
  return $ordered
}

# load on a net that leads to a port, through buffers
proc port_load {net port} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} {
    return $port
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [port_load [[$inst findITerm Y] getNet] $port] ne ""} {
      return $iterm
    }
  }
  return ""
}

# clock arrival at the flops of a regional buffer, latest rise
# Each leaf is measured at its first flop.
proc region_arrival {region} {
  set region_net [[lindex [lmap iterm [$region getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set times {}
  foreach leaf [net_loads $region_net] {
    set leaf_name [[[lindex $leaf 0] getInst] getName]
    set flop [lindex [get_pins -of_objects [get_nets ${leaf_name}_net] -filter "direction==input"] 0]
    lappend times [pin_arrival $flop]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# mean clock arrival at the flops, latest rise
proc flop_mean_arrival {} {
  set pins [all_registers -clock_pins]
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_arrival $pin}]] / [llength $pins]}]
}

# tree latency before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals [lmap region $regions {region_arrival $region}]

# bring the branch buffers' flops to 14 ps before the mean arrival
# The port registers hang on them. Their inputs may change 30 ps after the
# mean arrival, and the 5% OCV between that reference and a register at the
# mean took 5 ps more than that at SS, so some 290 inputs each needed a hold
# buffer. At 14 ps ahead they keep about 28 ps of setup at an ideal edge, and
# sign-off holds them within 30 ps of the mean. Each branch buffer gets delay
# buffers ahead of it, each of the flavour that brings it nearest the target.
set target_lead 14.0
set delay_masters [lmap tag {R L SL} {$db findMaster BUFx2_ASAP7_75t_$tag}]
set delay_count 0
proc branch_lead {branch_inst} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [sta::time_sta_ui [expr {[flop_mean_arrival] - [region_arrival $branch_inst]}]]
}
foreach branch $branches {
  set branch_inst [[lindex $branch 0] getInst]
  for {set round 0} {$round < 4} {incr round} {
    set lead [branch_lead $branch_inst]
    puts [format "cts: %s flops %.1f ps ahead of the mean" [$branch_inst getName] $lead]
    if {$lead - $target_lead < 8.0} {
      break
    }
    set input [$branch_inst findITerm A]
    set delay [clock_buffer [lindex $delay_masters 0] clock_delay$delay_count [$input getNet] {*}[centre $branch_inst]]
    $input disconnect
    $input connect [[$delay findITerm Y] getNet]
    incr delay_count
    detailed_placement
    set best ""
    foreach master $delay_masters {
      $delay swapMaster $master
      set miss [expr {abs([branch_lead $branch_inst] - $target_lead)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $master
        set best_miss $miss
      }
    }
    $delay swapMaster $best
  }
}
set arrivals [lmap region $regions {region_arrival $region}]
puts [format "cts: regions reach their flops from %.1f to %.1f ps at the slow corner" \
  [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]]]

# stitch the chains again, one clock region after another
# At placement the chains follow the flops' places, and the regions' skew
# then stood on a third of the links between regions: every shift hold
# buffer of the first build sat on such a link. Each chain keeps its flops
# and its ends, and visits its regions from the latest clock to the
# earliest, so that each link between regions captures on an earlier edge
# than it launches, each region by nearest neighbour. Buffers that served
# only the old links are removed.
set region_arrivals [dict create]
foreach region $regions arrival $arrivals {
  dict set region_arrivals [$region getName] $arrival
}
set report [open [file join $::env(STAGE_REPORTS) scan_chains.txt] w]
foreach chain {0 1} {
  lassign [chain_flops $chain] head flops
  set tail_load [port_load [[[lindex $flops end] findITerm QN] getNet] [$block findBTerm "scan_out\[$chain\]"]]
  if {$tail_load eq ""} {
    error "cts: chain $chain does not end at scan_out\[$chain\]"
  }

  # group the flops by region
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[flop_region $flop] getName] [list $flop {*}[centre $flop]]
  }
  set order {}
  dict for {region members} $groups {
    lappend order [list $region [expr {-[dict get $region_arrivals $region]}]]
  }

  # disconnect every scan input and the tail
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $tail_load disconnect

  # connect the new order
  lassign [centre [lindex $flops 0]] x y
  set previous $head
  set sequence {}
  foreach entry [lsort -real -index 1 $order] {
    set members [nearest_order [dict get $groups [lindex $entry 0]] $x $y]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      lappend sequence $flop
    }
    lassign [centre [lindex $members end]] x y
  }
  $tail_load connect $previous
  if {[llength $sequence] != [llength $flops]} {
    error "cts: chain $chain lost flops"
  }
  puts $report "chain $chain: [llength $sequence] flops in [dict size $groups] regions, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach flop $sequence {
    puts $report "  [$flop getName]"
  }
  puts "cts: chain $chain holds [llength $sequence] flops in [dict size $groups] regions"
}

# drop buffers left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr found
        incr removed
      }
    }
  }
}
puts "cts: $removed buffers of the old links removed"
close $report
detailed_placement

# tree report
set file [file join $::env(STAGE_REPORTS) clock_tree.rpt]
report_clock_latency > $file
report_clock_skew >> $file
report_clock_skew -hold >> $file
set channel [open $file a]
foreach region $regions arrival $arrivals {
  set buffer $region
  puts $channel [format "%-24s %-22s %6.1f ps" [$buffer getName] [[$buffer getMaster] getName] \
    [sta::time_sta_ui $arrival]]
}
close $channel

# constraints with the tree's clock arrival
time_built_tree

# setup and hold repair
repair_after_tree

report_stage cts
save_stage
