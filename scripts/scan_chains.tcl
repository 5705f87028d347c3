# Scan chains of a netlist for the shift simulation

source [file join [file dirname [info script]] layout_common.tcl]

set block [open_level]
set chains_file $::env(CHAINS_OUT)
set netlist_file $::env(NETLIST_OUT)

# read the tile's chains, for chains that pass a tile
# Each line of the tile's file gives chain index, flops and inverters.
set tile_chains [dict create]
if {$::env(LEVEL) eq "egcf_top"} {
  set channel [open $::env(TILE_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] >= 3} {
      dict set tile_chains [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $channel
}

# cut the scan enable or the scan input of one flop in memory for the self-test
if {[info exists ::env(DAMAGE)]} {
  set pin [dict get {scan_enable SE chain_break SI} $::env(DAMAGE)]
  set count 0
  foreach inst [$block getInsts] {
    if {[flop_kind [[$inst getMaster] getName]] eq "scan" && [incr count] == 10} {
      [$inst findITerm $pin] disconnect
      puts "damage: $pin of [$inst getName] left open"
      break
    }
  }
}

# trace every chain
set failed 0
set lines {}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
foreach item [lsort -integer -index 0 $inputs] {
  lassign $item index bterm
  set chain [trace_chain $bterm]
  set flops 0
  set inversions [dict get $chain inversions]
  foreach inst [dict get $chain members] {
    if {![[$inst getMaster] isBlock]} {
      incr flops
      incr inversions
    }
  }
  foreach pin [dict get $chain macro_pins] {
    regexp {\[([0-9]+)\]} $pin -> tile_index
    if {![dict exists $tile_chains $tile_index]} {
      puts "  FAIL scan_in\[$index\] enters a tile chain $tile_index that the tile does not have"
      set failed 1
      continue
    }
    lassign [dict get $tile_chains $tile_index] tile_flops tile_inversions
    incr flops $tile_flops
    incr inversions $tile_inversions
  }
  puts "chain $index: [dict get $chain end], $flops flops, $inversions inversions, [llength [dict get $chain macro_pins]] tiles"
  if {[dict get $chain end] ne "scan_out\[$index\]" || $flops == 0} {
    puts "  FAIL scan_in\[$index\] does not reach scan_out\[$index\] through flops"
    set failed 1
  }
  lappend lines [list $index $flops $inversions]
}

# write the chains and the netlist
set channel [open $chains_file w]
foreach line $lines {
  puts $channel $line
}
close $channel
write_verilog $netlist_file
puts "wrote $chains_file and $netlist_file"
if {$failed || [llength $lines] == 0} {
  puts "scan chains FAIL: $::env(LEVEL)"
  exit 1
}
puts "scan chains PASS: $::env(LEVEL), [llength $lines] chains"
