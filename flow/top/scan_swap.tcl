# Top scan flop swap

source [file join $::env(FLOW_DIR) top top_stage.tcl]
open_top_stage

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, which odb cannot swap in place: the flop is rebuilt
# under its own name on the same nets and in its unit's region. SE joins scan_en now, SI is
# stitched after placement.
# The reset synchronizers' DFFASRHQNx1 flops have no twin and stay off the chains.
set swapped [dict create]
set kept [dict create]
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match SDFH* $master_name] || [string match ICG* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive flavour]} {
    dict lappend kept $master_name [plain_name $inst]
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict incr swapped $master_name
}

# fail on any other flop without a scan twin
set unscanned 0
dict for {master_name names} $kept {
  puts "scan: [llength $names] $master_name flops kept"
  if {![string match DFFASRHQNx1_* $master_name]} {
    foreach name [lrange $names 0 19] {
      puts "  $name"
    }
    incr unscanned [llength $names]
  }
}
if {$unscanned > 0} {
  error "scan: $unscanned flops cannot be scanned"
}
set synchronizers [llength [concat {*}[dict values $kept]]]
if {$synchronizers != 4} {
  error "scan: $synchronizers reset synchronizer flops, where the two synchronizers have 4"
}

# report
set channel [open [file join $::env(STAGE_REPORTS) scan_flops.rpt] w]
dict for {master_name count} $swapped {
  puts $channel "$master_name $count"
  puts "scan: $count $master_name swapped"
}
dict for {master_name names} $kept {
  puts $channel "kept $master_name [llength $names]"
}
close $channel

report_stage scan_swap
save_stage
