# Top scan chains by location

set block [ord::get_db_block]

# chains of the top
# Chains 0 to 15 lie inside the tiles. The top's core_clk flops fill chains 16 to 18 and its
# ring_clk flops chain 19, one clock domain to a chain.
set chain_clocks {16 core_clk 17 core_clk 18 core_clk 19 ring_clk}

# collect the scan flops of each clock
set domain [dict create]
foreach clock {core_clk ring_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      utl::error FLW 40 "[plain_name $inst] is clocked by two clocks"
    }
    dict set domain $inst $clock
  }
}
set flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain $inst]} {
    utl::error FLW 41 "[plain_name $inst] has no clock"
  }
  dict lappend flops [dict get $domain $inst] $inst
}

# order flops along a snake of horizontal bands
# Each band runs west to east and the next one back, from the south up.
set band_height 5.4
proc snake_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# split each clock's flops into columns of equal count, west to east
set members [dict create]
foreach clock {core_clk ring_clk} {
  set chains {}
  foreach {chain chain_clock} $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend chains $chain
    }
  }
  set by_x {}
  foreach inst [dict get $flops $clock] {
    set box [$inst getBBox]
    lappend by_x [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    dict set members [lindex $chains $part] [lmap item [lrange $by_x $first $last] {lindex $item 1}]
  }
}

# stitch each chain
# SDFH has only an inverted output, so each chain inverts at every stage.
foreach {chain clock} $chain_clocks {
  set order [snake_order [dict get $members $chain] $band_height]

  # keep a synchronizer's first stage off the chain's end
  # A first stage that drives a port would no longer feed its second stage alone.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [plain_name [lindex $order end]]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    incr last -1
  }

  # scan input to the first flop
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  set previous $net

  # each flop's output to the next flop
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }

  # last flop to the scan output, in place of its tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts [format "scan chain %2d: %-8s %5d flops, %s to %s" $chain $clock [llength $order] \
    [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
}
