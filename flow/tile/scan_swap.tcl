# Scan flop swap

source [file join $::env(FLOW_DIR) common stage.tcl]
open_stage

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, which odb cannot swap in
# place: the flop is rebuilt under its own name on the same nets. SE joins
# scan_en now, SI is stitched after placement.
set swapped 0
set missing {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive flavour]} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# fail on a flop without a scan twin
if {[llength $missing] > 0} {
  puts "scan: flops without a scan twin:"
  foreach entry [lrange $missing 0 19] {
    puts "  $entry"
  }
  error "scan: [llength $missing] flops cannot be scanned"
}

# count scan flops by master
set counts {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict incr counts $master_name
  }
}
set channel [open [file join $::env(STAGE_REPORTS) scan_swap.rpt] w]
puts $channel "swapped $swapped flops"
dict for {master count} $counts {
  puts $channel "$master $count"
}
close $channel
puts "scan: swapped $swapped flops, [llength [all_registers -edge_triggered -cells]] registers in all"

report_stage scan_swap
save_stage
