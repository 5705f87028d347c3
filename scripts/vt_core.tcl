# Threshold-voltage mix and leakage of the whole core

# Each database is read by scripts/vt_mix.tcl in an OpenROAD session of its
# own, which prints its figures on one line. This script runs in tclsh and
# starts only those sessions. The core holds the top, one tile for each tile
# instance in the top, and the top's register files.
set mix_script [file join [file dirname [file normalize [info script]]] vt_mix.tcl]
set core_keys {TILE_BEFORE TILE_AFTER TOP_BEFORE TOP_AFTER}
foreach key $core_keys {
  if {![info exists ::env($key)]} {
    puts "vt_core FAIL: $key is not set; the core report needs [join $core_keys {, }]"
    exit 2
  }
}

# Liberty at the typical corner
# The platform's lists of every flavour serve unless LIBERTY names others.
if {![info exists ::env(LIBERTY)]} {
  set ::env(FLOW_VT) "RVT LVT SLVT"
  source [file join [file dirname $mix_script] .. flow common platform.tcl]
  set files {}
  foreach flavour $vt_flavours {
    lappend files {*}[liberty_files $flavour TT]
  }
  set ::env(LIBERTY) $files
}

# read each database
set figures [dict create]
foreach key $core_keys {
  set level [expr {[string match TILE* $key] ? "egcf_tile" : "egcf_top"}]
  set label [string tolower [lindex [split $key _] 1]]
  puts "vt_core: reading $label $level from $::env($key)"
  set code 0
  set settings [list -u TILE_BEFORE -u TILE_AFTER -u TOP_BEFORE -u TOP_AFTER -u SELF_TEST -u DAMAGE \
    LEVEL=$level DB=$::env($key) FIGURES=1]
  if {[catch {exec env {*}$settings openroad -no_init -no_splash -exit -threads 1 $mix_script 2>@1} output options]} {
    lassign [dict get $options -errorcode] kind pid code
    if {$kind ne "CHILDSTATUS"} {
      set code -1
    }
  }
  set line [lsearch -inline [split $output "\n"] "vt_mix figures *"]
  if {$code ni {0 1} || $line eq ""} {
    puts $output
    puts "vt_core FAIL: no figures for $label $level (exit $code)"
    exit 2
  }
  dict set figures $label $level [lrange $line 2 end]
}

# tables
proc share {counts kind} {
  return [expr {100.0 * [dict get $counts $kind] / [tcl::mathop::+ {*}[dict values $counts]]}]
}
proc microwatts {value} {
  if {$value eq "missing"} {
    return missing
  }
  return [format %.3f [expr {$value * 1e6}]]
}
set row "%-18s %-7s %8s %8s %8s %8s %6s %14s"
puts [format $row part state cells RVT LVT SLVT other leakage_uW]
set failed 0
foreach label {before after} {
  set tile [dict get $figures $label egcf_tile]
  set top [dict get $figures $label egcf_top]
  foreach level {egcf_tile egcf_top} {
    set part [dict get $figures $label $level]
    set counts [dict get $part counts]
    puts [format $row $level $label [tcl::mathop::+ {*}[dict values $counts]] \
      [format %.2f%% [share $counts RVT]] [format %.2f%% [share $counts LVT]] [format %.2f%% [share $counts SLVT]] \
      [expr {[dict get $counts SRAM] + [dict get $counts other]}] [microwatts [dict get $part leakage]]]
    if {$label eq "after" && ([share $counts SLVT] > 28.0 || [share $counts RVT] < 30.0)} {
      puts "  FAIL $level misses the mix after recovery"
      set failed 1
    }
    if {[dict get $counts other] > 0} {
      puts "  FAIL $level has [dict get $counts other] cells of no known flavour"
      set failed 1
    }
  }

  # add the tiles and the macros to the top's own cells
  set core_counts [dict get $top counts]
  set cell_leakage [dict get $top leakage]
  set macro_leakage 0.0
  set tiles 0
  set missing {}
  foreach macro [dict get $top macros] {
    lassign $macro master count each
    if {$master eq "egcf_tile"} {
      set tiles $count
      dict for {kind tile_count} [dict get $tile counts] {
        dict incr core_counts $kind [expr {$count * $tile_count}]
      }
      if {$cell_leakage ne "missing" && [dict get $tile leakage] ne "missing"} {
        set cell_leakage [expr {$cell_leakage + $count * [dict get $tile leakage]}]
      } else {
        set cell_leakage missing
      }
      continue
    }
    set shown [expr {$each eq "missing" ? "missing" : "[microwatts $each] each"}]
    puts [format $row $master $label "$count x" - - - - $shown]
    if {$each eq "missing"} {
      lappend missing $master
    } else {
      set macro_leakage [expr {$macro_leakage + $count * $each}]
    }
  }
  if {$tiles == 0} {
    puts "  FAIL the $label top holds no egcf_tile"
    set failed 1
  }
  puts [format $row "core cells" $label [tcl::mathop::+ {*}[dict values $core_counts]] \
    [format %.2f%% [share $core_counts RVT]] [format %.2f%% [share $core_counts LVT]] \
    [format %.2f%% [share $core_counts SLVT]] [expr {[dict get $core_counts SRAM] + [dict get $core_counts other]}] \
    [microwatts $cell_leakage]]
  if {$cell_leakage eq "missing"} {
    set shown "missing"
  } elseif {[llength $missing] > 0} {
    set shown "[microwatts [expr {$cell_leakage + $macro_leakage}]] without [join $missing {, }]"
  } else {
    set shown [microwatts [expr {$cell_leakage + $macro_leakage}]]
  }
  puts [format $row "core and macros" $label "" "" "" "" "" $shown]
}
puts "The core holds the top and $tiles tiles. Leakage is at the typical corner, and the register"
puts "files' figure comes from their abstract Liberty, so it is an estimate."
if {$failed} {
  puts "vt_core FAIL: core"
  exit 1
}
puts "vt_core PASS: core"
exit 0
