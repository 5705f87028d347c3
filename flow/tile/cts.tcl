# Tile clock tree

source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $common_dir tree.tcl]
open_stage
set block [ord::get_db_block]
set db [ord::get_db]
set tag [vt_tag [lindex $vt_flavours 0]]

# tree cells, all of the flops' flavour
# Each branch has the same four stages below the pin: a root, then a clock
# gate or a branch buffer, then a regional buffer, then a leaf buffer by its
# flops. Every stage is the strongest buffer that its load needs, so that
# the tree is as short as RVT allows.
set leaf_master [$db findMaster BUFx12_ASAP7_75t_$tag]
set drive_master [$db findMaster BUFx24_ASAP7_75t_$tag]
set gate_master [$db findMaster ICGx5_ASAP7_75t_$tag]
set leaf_fanout 24
set leaf_span [expr {40 * [$block getDbUnitsPerMicron]}]
set region_fanout 8
set branch_fanout 1
puts "cts: [$leaf_master getName] leaves of up to $leaf_fanout flops within 40 um, [$drive_master getName] above"

# put the loads on each new net ahead of its buffer's output
set tree_loads_first 1

set clock_net [[$block findBTerm core_clk] getNet]
set regions {}

# gated branches
# Each gate is sized up and moved to the centre of its regional buffers.
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set index 0
foreach name $gates {
  set gate [$block findInst $name]
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set leaves [build_level $gated [net_loads $gated] $leaf_fanout $leaf_master clock_gate${index}_leaf $leaf_span]
  set middle [build_level $gated $leaves $region_fanout $drive_master clock_gate${index}_region]
  lappend regions {*}$middle
  place_at $gate {*}[mean_place $middle]
  puts "cts: $name drives [llength $leaves] leaves through [llength $middle] regional buffers"
  incr index
}

# free branch
# The flops on the pin's net, the port registers among them, get a branch
# buffer in place of a gate, so that they sit as deep as the gated ones.
# The branch buffers stand by their regions, so that the long wire is the
# root's, and the regional buffers are BUFx8: the port registers then lie
# within a few ps of the mean arrival at both corners, which the narrow
# window between setup and hold at the inputs needs.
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
set middle [build_level $free_net $leaves $region_fanout [$db findMaster BUFx8_ASAP7_75t_$tag] clock_free_region]
lappend regions {*}$middle
set branches [build_level $free_net $middle $branch_fanout $drive_master clock_branch]
foreach branch $branches {
  [lindex $branch 0] disconnect
  [lindex $branch 0] connect $clock_net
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
  set region_net [[[[lindex $region 0] getInst] findITerm Y] getNet]
  set times {}
  foreach leaf [net_loads $region_net] {
    set leaf_name [[[lindex $leaf 0] getInst] getName]
    set flop [lindex [get_pins -of_objects [get_nets ${leaf_name}_net] -filter "direction==input"] 0]
    lappend times [pin_arrival $flop]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# tree latency before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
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
  dict set region_arrivals [[[lindex $region 0] getInst] getName] $arrival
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
  set buffer [[lindex $region 0] getInst]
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
