# Threshold-voltage mix and leakage

source [file join [file dirname [info script]] layout_common.tcl]

if {[info exists ::env(SELF_TEST)]} {
  self_test [info script] {slvt}
}
set block [open_level]
set db [ord::get_db]

# swap every RVT and LVT cell to SLVT in memory for the self-test
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "slvt"} {
  if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[cell_role $inst] eq "cell" && [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast]} {
      set master [$db findMaster $fast]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
  }
  puts "damage: $swapped cells swapped to SLVT"
  if {$swapped == 0} {
    puts "damage ERROR: no SLVT masters in the database"
    exit 3
  }
}

# count cells by flavour
# Fill, decap, taps and macros are left out. Clock-tree, tie and hold cells count.
array set flavour {R RVT L LVT SL SLVT SRAM SRAM}
array set count {RVT 0 LVT 0 SLVT 0 SRAM 0 other 0}
set counted {}
foreach inst [$block getInsts] {
  if {[cell_role $inst] ne "cell"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [[$inst getMaster] getName] -> suffix]} {
    set kind $flavour($suffix)
  } else {
    set kind other
  }
  incr count($kind)
  dict set counted [$inst getName] $kind
}
set total [dict size $counted]
if {$total == 0} {
  puts "vt_mix FAIL: no standard cells in $::env(LEVEL)"
  exit 1
}

# measure typical-corner leakage when Liberty is given
array set leakage {RVT 0 LVT 0 SLVT 0 SRAM 0 other 0}
set measured 0
if {[info exists ::env(LIBERTY)] && [string trim $::env(LIBERTY)] ne ""} {
  foreach pattern $::env(LIBERTY) {
    foreach file [glob $pattern] {
      read_liberty $file
    }
  }
  set scene [sta::cmd_scene]
  foreach cell [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![dict exists $counted [$inst getName]]} {
      continue
    }
    set kind [dict get $counted [$inst getName]]
    set power [sta::instance_power $cell $scene]
    set leakage($kind) [expr {$leakage($kind) + [lindex $power 2]}]
  }
  set measured 1
}

# report
puts [format "%-6s %8s %8s %12s" flavour cells share leakage_nW]
set total_leakage 0.0
foreach kind {RVT LVT SLVT SRAM other} {
  set share($kind) [expr {100.0 * $count($kind) / $total}]
  set total_leakage [expr {$total_leakage + $leakage($kind)}]
  if {$measured} {
    set shown [format "%12.2f" [expr {$leakage($kind) * 1e9}]]
  } else {
    set shown [format "%12s" -]
  }
  puts [format "%-6s %8d %7.2f%% %s" $kind $count($kind) $share($kind) $shown]
}
if {$measured} {
  puts [format "total  %8d          %12.2f (typical corner)" $total [expr {$total_leakage * 1e9}]]
} else {
  puts [format "total  %8d          leakage not measured, LIBERTY not set" $total]
}

# hold to the Vt mix
set failed 0
if {$share(SLVT) > 28.0} {
  puts [format "  FAIL SLVT %.2f%% over 28%%" $share(SLVT)]
  set failed 1
}
if {$share(RVT) < 30.0} {
  puts [format "  FAIL RVT %.2f%% under 30%%" $share(RVT)]
  set failed 1
}
if {$count(other) > 0} {
  puts "  FAIL $count(other) cells of no known flavour"
  set failed 1
}
if {$failed} {
  puts "vt_mix FAIL: $::env(LEVEL)"
  exit 1
}
puts "vt_mix PASS: $::env(LEVEL)"
