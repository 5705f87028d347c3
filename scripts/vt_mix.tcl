# Threshold-voltage mix and leakage

source [file join [file dirname [info script]] layout_common.tcl]

if {[info exists ::env(SELF_TEST)]} {
  self_test [info script] {slvt}
}

# whole core
# The core report is scripts/vt_core.tcl, which starts this script once for
# each database. Apart from its self-test, this script starts no session.
foreach key {TILE_BEFORE TILE_AFTER TOP_BEFORE TOP_AFTER} {
  if {[info exists ::env($key)]} {
    puts "vt_mix FAIL: $key is set; run scripts/vt_core.tcl for the core report"
    exit 2
  }
}

set block [open_level]
set db [ord::get_db]
if {[$block getName] ne $::env(LEVEL)} {
  puts "vt_mix FAIL: $::env(DB) holds [$block getName], not $::env(LEVEL)"
  exit 2
}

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
set macros {}
foreach inst [$block getInsts] {
  set role [cell_role $inst]
  if {$role eq "macro"} {
    dict incr macros [[$inst getMaster] getName]
  }
  if {$role ne "cell"} {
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
# A cell without a Liberty view leaves the total unknown rather than low.
array set leakage {RVT 0 LVT 0 SLVT 0 SRAM 0 other 0}
set measured 0
set unmodelled 0
set modelled [dict create]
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
    set master [[$inst getMaster] getName]
    if {![dict exists $modelled $master]} {
      dict set modelled $master [expr {[get_lib_cells -quiet */$master] ne ""}]
    }
    if {![dict get $modelled $master]} {
      incr unmodelled
      continue
    }
    set kind [dict get $counted [$inst getName]]
    set power [sta::instance_power $cell $scene]
    set leakage($kind) [expr {$leakage($kind) + [lindex $power 2]}]
  }
  set measured [expr {$unmodelled == 0}]
}

# read a macro's leakage from its Liberty, in watts, or "missing"
# The register file has only the one view, so its figure is an estimate.
if {![info exists ::env(MACRO_LIBERTY)]} {
  set ::env(MACRO_LIBERTY) $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
}
proc macro_leakage {master} {
  array set scale {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0}
  foreach file $::env(MACRO_LIBERTY) {
    if {![file readable $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text header]} {
      continue
    }
    set start [lindex $header 1]
    set end end
    if {[regexp -indices -start $start {cell\s*\(} $text next]} {
      set end [lindex $next 0]
    }
    set body [string range $text $start $end]
    if {[regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $body -> value]
        && [regexp {leakage_power_unit\s*:\s*"?([0-9.]+)\s*([pnum]?W)"?} $text -> factor unit]} {
      return [expr {$value * $factor * $scale($unit)}]
    }
  }
  return missing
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
} elseif {$unmodelled > 0} {
  puts [format "total  %8d          leakage unknown, %d cells have no Liberty view" $total $unmodelled]
} else {
  puts [format "total  %8d          leakage not measured, LIBERTY not set" $total]
}
set macro_figures {}
dict for {master number} $macros {
  set each [macro_leakage $master]
  if {$each eq "missing"} {
    puts [format "macro  %8d x %s, leakage not in its Liberty" $number $master]
  } else {
    puts [format "macro  %8d x %s, %.2f nW each (typical corner)" $number $master [expr {$each * 1e9}]]
  }
  lappend macro_figures [list $master $number $each]
}

# figures for the core report
if {[info exists ::env(FIGURES)]} {
  set counts [dict create]
  foreach kind {RVT LVT SLVT SRAM other} {
    dict set counts $kind $count($kind)
  }
  puts "vt_mix figures [list counts $counts leakage [expr {$measured ? $total_leakage : "missing"}] macros $macro_figures]"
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
