# Clock-tree and power report from the sessions and the sign-off run

package require json

proc fail {message} {
  puts "clock_report FAIL: $message"
  exit 1
}

foreach name {LEVEL CLOCK_REPORT_WORK SIGNOFF_DIR REPORT} {
  if {![info exists ::env($name)]} {
    puts "clock_report FAIL: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set work $::env(CLOCK_REPORT_WORK)
set top [expr {$level eq "egcf_top"}]

# input files
# Each can be named alone, for the self-test's doctored copies.
proc input {variable default} {
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file readable $file]} {
    fail "cannot read $file ($variable)"
  }
  return $file
}
set structure_file [input STRUCTURE [file join $work structure.txt]]
set report_json [input REPORT_JSON [file join $::env(SIGNOFF_DIR) report.json]]
set instances_file [input INSTANCES [file join $::env(SIGNOFF_DIR) power instances.tsv]]
set arrival_files [dict create]
foreach mode {func shift} {
  foreach corner {SS FF} {
    dict set arrival_files $mode $corner [input ARRIVALS_${mode}_$corner [file join $work arrivals_${mode}_$corner.txt]]
  }
}
if {$top} {
  foreach name {TILE_VIEWS TILE_SIGNOFF_DIR LIMITS} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set tile_clock_files [dict create \
    SS [input TILE_CLOCK_SS [file join $::env(TILE_VIEWS) egcf_tile_ss.clock]] \
    FF [input TILE_CLOCK_FF [file join $::env(TILE_VIEWS) egcf_tile_ff.clock]]]
  set tile_json [input TILE_REPORT_JSON [file join $::env(TILE_SIGNOFF_DIR) report.json]]
  set limits_file [input LIMITS $::env(LIMITS)]
}

# show a path under the checkout from the checkout
set root [file normalize [file join [file dirname [info script]] ..]]
proc shown {path} {
  set absolute [file join [pwd] $path]
  if {[string first $::root/ $absolute] == 0} {
    return [string range $absolute [string length $::root/] end]
  }
  return $path
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# read a session's output: Tcl lists, ending in "end"
# Returns the lines without the closing one. Shapes give the number of
# fields of each tag, and any other line fails.
proc session_lines {file shapes} {
  set lines [read_lines $file]
  if {[lindex $lines end] ne "end"} {
    fail "$file does not end with its closing line"
  }
  set kept {}
  set number 0
  foreach line [lrange $lines 0 end-1] {
    incr number
    if {[catch {llength $line} count] || ![dict exists $shapes [lindex $line 0]]
        || [dict get $shapes [lindex $line 0]] != $count} {
      fail "$file line $number is not understood: $line"
    }
    lappend kept $line
  }
  return $kept
}

# figures of a sign-off report
proc signoff_figures {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report] || ![dict exists $report figures]} {
    fail "$file is not a sign-off report with figures"
  }
  return [dict get $report figures]
}
proc figure {figures name file} {
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
    fail "$file has no figure $name"
  }
  return [dict get $figures $name]
}

# structure: instances, tree, clock pins, stages
puts "clock_report: reading $structure_file"
set header ""
set instance_bucket [dict create]
set instance_master [dict create]
set instance_how [dict create]
set tree {}
set sinks [dict create]
set stages {}
foreach line [session_lines $structure_file {level 4 instance 5 tree 5 sink 4 stage 6}] {
  switch -- [lindex $line 0] {
    level { set header $line }
    instance {
      lassign $line tag bucket master name how
      if {[dict exists $instance_bucket $name]} {
        fail "$structure_file names $name twice"
      }
      dict set instance_bucket $name $bucket
      dict set instance_master $name $master
      if {$how ne "-"} {
        dict set instance_how $name $how
      }
    }
    tree { lappend tree [lrange $line 1 end] }
    sink { dict set sinks [lindex $line 3] [lrange $line 1 2] }
    stage { lappend stages [lrange $line 1 end] }
  }
}
if {[lindex $header 1] ne $level || [lindex $header 2] ne "structure"} {
  fail "$structure_file is not the structure of $level"
}
set database [lindex $header 3]

# arrivals of every mode and corner
# Every clock pin of the structure must have one, in every session.
set arrivals [dict create]
set session_means [dict create]
set parasitics [dict create]
dict for {mode corners} $arrival_files {
  dict for {corner file} $corners {
    puts "clock_report: reading $file"
    set seen [dict create]
    foreach line [session_lines $file {level 4 parasitics 2 arrival 6 missing 4 mean 3}] {
      switch -- [lindex $line 0] {
        level {
          if {[lindex $line 1] ne $level || [lindex $line 2] ne "arrivals" || [lindex $line 3] ne $database} {
            fail "$file is not an arrival session of $database"
          }
        }
        arrival {
          lassign $line tag clock group pin early late
          if {![dict exists $sinks $pin] || [dict get $sinks $pin] ne [list $clock $group]} {
            fail "$file has an arrival at $pin, which the structure does not list as a $group of $clock"
          }
          if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "$file has no number at $pin: $early $late"
          }
          dict set seen $pin [expr {($early + $late) / 2.0}]
        }
        parasitics { dict set parasitics $corner $mode [lindex $line 1] }
        missing { fail "$file: no arrival at [lindex $line 3]" }
        mean { dict set session_means $mode $corner [lindex $line 1] [lindex $line 2] }
      }
    }
    dict for {pin entry} $sinks {
      if {![dict exists $seen $pin]} {
        fail "$file: no arrival at [lindex $entry 1] clock pin $pin"
      }
    }
    dict set arrivals $mode $corner $seen
  }
}

# mean register arrival of a tile at each corner
# A .clock file holds one line: core_clk and the mean in ps.
set tile_means [dict create]
if {$top} {
  dict for {corner file} $tile_clock_files {
    set lines [read_lines $file]
    if {[llength $lines] != 1 || ![regexp {^core_clk ([0-9]+(\.[0-9]+)?)$} [lindex $lines 0] -> mean]} {
      fail "$file is not one line 'core_clk <ps>'"
    }
    dict set tile_means $corner $mean
  }
}

# sign-off figures
set figures [signoff_figures $report_json]
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
  sequential_power_mw combinational_power_mw macro_power_mw pad_power_mw} {
  dict set power $name [figure $figures $name $report_json]
}

# figures added to the instances: each tile's own run and each macro's stated power
set added [dict create]
if {$top} {
  set tile_figures [signoff_figures $tile_json]
  foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw} {
    dict set tile_power $name [figure $tile_figures $name $tile_json]
  }
  set in_power 0
  set number 0
  foreach line [read_lines $limits_file] {
    incr number
    set text [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^\[(.*)\]$} $text -> section]} {
      set in_power [expr {$section eq "power"}]
      continue
    }
    if {!$in_power || $text eq ""} {
      continue
    }
    if {![regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)$} $text -> master milliwatts]} {
      fail "$limits_file line $number in \[power\] is not understood: $line"
    }
    dict set added $master $milliwatts
  }
}

# a part of a bucket's sums, zero when absent
proc dict_get {values bucket part} {
  if {[dict exists $values $bucket $part]} {
    return [dict get $values $bucket $part]
  }
  return 0.0
}

# power of every instance
# Each row of the table is one instance of the structure, with the same master.
puts "clock_report: reading $instances_file"
set channel [open $instances_file]
gets $channel first
if {$first ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$instances_file does not start with the expected header: $first"
}
set sums [dict create]
set counted [dict create]
set instances_total 0.0
set number 1
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "$instances_file line $number is not understood: $line"
  }
  lassign $fields name master internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "$instances_file line $number is not understood: $line"
    }
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-18} {
    fail "$instances_file line $number: the parts do not add to the total"
  }
  if {![dict exists $instance_bucket $name]} {
    fail "$instances_file line $number: unknown instance $name"
  }
  if {[dict get $instance_master $name] ne $master} {
    fail "$instances_file line $number: $name is [dict get $instance_master $name] in the database, not $master"
  }
  if {[dict exists $counted $name]} {
    fail "$instances_file line $number: $name appears twice"
  }
  dict set counted $name 1
  set instances_total [expr {$instances_total + $total * 1e3}]
  set bucket [dict get $instance_bucket $name]
  foreach part {internal switching leakage} {
    dict set sums $bucket $part [expr {[dict_get $sums $bucket $part] + [set $part] * 1e3}]
  }
  dict set sums $bucket cells [expr {[dict_get $sums $bucket cells] + 1}]
  if {[dict exists $instance_how $name]} {
    dict set sums $bucket repair [expr {[dict_get $sums $bucket repair] + 1}]
  }
  if {[dict exists $added $master]} {
    dict set sums $bucket added [expr {[dict_get $sums $bucket added] + [dict get $added $master]}]
  }
}
close $channel
if {[dict size $counted] != [dict size $instance_bucket]} {
  fail "$instances_file has [dict size $counted] instances, the database [dict size $instance_bucket]"
}

# tiles at their own run's power
if {$top} {
  set tiles [dict_get $sums tiles cells]
  set parts 0.0
  foreach part {internal switching leakage} {
    set each [dict get $tile_power ${part}_power_mw]
    dict set sums tiles $part [expr {[dict_get $sums tiles $part] + $tiles * $each}]
    set parts [expr {$parts + $each}]
  }
  dict set sums tiles added [expr {[dict_get $sums tiles added] + $tiles * ([dict get $tile_power power_mw] - $parts)}]
}

# buckets in report order
if {$top} {
  set buckets {
    gearboxes "gearboxes"
    register_files "register files"
    register_file_wrappers "register-file wrappers"
    read_sequencer "read sequencer"
    crossing_timer "crossing timer"
    output_packer "output packer"
    configuration_ring "configuration ring"
    reset_synchronizers "reset synchronizers"
    own_logic "top-level logic"
    clock_tree "clock tree"
    hold_buffers "hold buffers"
    repeaters_to_tiles "repeaters to the tiles"
    other_repair_buffers "other repair buffers"
    tiles "tiles"
    taps_and_fillers "taps and fillers"
  }
} else {
  set buckets {
    window "window"
    local_maximum "local maximum"
    window_sums "window sums"
    ratio_tests "ratio tests"
    seed_extract "seed extract"
    seed_control "seed control"
    object_select "object select"
    object_sequencer "object sequencer"
    own_logic "tile-level logic"
    clock_tree "clock tree"
    hold_buffers "hold buffers"
    other_repair_buffers "other repair buffers"
    taps_and_fillers "taps and fillers"
  }
}
foreach bucket [lsort -unique [dict values $instance_bucket]] {
  if {![dict exists $buckets $bucket]} {
    fail "$structure_file has instances in the unknown bucket $bucket"
  }
}

# report sections, each a heading and its lines
set sections {}
proc section {heading lines} {
  lappend ::sections $heading $lines
}
proc ps {value} {
  return [format %.1f $value]
}
proc mw {value} {
  if {abs($value) < 0.0005} {
    set value 0.0
  }
  return [format %.3f $value]
}

# clock arrival
set group_label [dict create register [expr {$top ? "top registers" : "registers"}] \
  register_file "register files" tile "tile clock pins"]
set lines {}
lappend lines [format "%-9s %-6s %-6s %-16s %6s %8s %8s %8s %9s" clock mode corner pins count mean min max sign-off]
set clocks [lsort -unique [lmap entry [dict values $sinks] {lindex $entry 0}]]
foreach clock $clocks {
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set seen [dict get $arrivals $mode $corner]
      foreach group {register register_file tile} {
        set values {}
        dict for {pin entry} $sinks {
          if {$entry eq [list $clock $group]} {
            lappend values [dict get $seen $pin]
          }
        }
        if {[llength $values] == 0} {
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set reference ""
        set name clock_arrival_${clock}_${mode}_${corner}_ns
        if {$group eq "register" && [dict exists $figures $name]} {
          set reference [ps [expr {[dict get $figures $name] * 1000.0}]]
        }

        # hold the register mean to the one that the port budgets count from
        if {$group eq "register"} {
          if {![dict exists $session_means $mode $corner $clock]} {
            fail "the $mode $corner session gives no mean_clock_arrival of $clock"
          }
          set budget_mean [dict get $session_means $mode $corner $clock]
          if {abs($mean - $budget_mean) > 0.05} {
            fail "the $clock register mean $mode $corner is [ps $mean] ps, mean_clock_arrival [ps $budget_mean] ps"
          }
        }
        lappend lines [format "%-9s %-6s %-6s %-16s %6d %8s %8s %8s %9s" $clock $mode $corner \
          [dict get $group_label $group] [llength $values] [ps $mean] \
          [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]] $reference]

        # tile registers: the tile pin plus the tile's own mean
        if {$group eq "tile"} {
          set shifted [lmap value $values {expr {$value + [dict get $tile_means $corner]}}]
          set mean [expr {[tcl::mathop::+ {*}$shifted] / [llength $shifted]}]
          lappend lines [format "%-9s %-6s %-6s %-16s %6d %8s %8s %8s %9s" $clock $mode $corner \
            "tile registers" [llength $shifted] [ps $mean] \
            [ps [tcl::mathfunc::min {*}$shifted]] [ps [tcl::mathfunc::max {*}$shifted]] ""]
        }
      }
    }
  }
}
section "Clock arrival" $lines

# clock-tree cells
set counts [dict create]
foreach entry $tree {
  lassign $entry clock kind master name
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    fail "clock-tree cell $name has the master $master, which has no known flavour"
  }
  dict incr counts [list $clock $kind $drive $flavour]
}
set lines {}
lappend lines [format "%-9s %-9s %-12s %-7s %6s" clock kind master flavour count]
foreach key [lsort [dict keys $counts]] {
  lappend lines [format "%-9s %-9s %-12s %-7s %6d" {*}$key [dict get $counts $key]]
}
foreach clock $clocks {
  set kinds [dict create]
  dict for {key count} $counts {
    if {[lindex $key 0] eq $clock} {
      dict incr kinds [lindex $key 1] $count
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
  set parts [join [lmap {kind count} [lsort -stride 2 $kinds] {string cat "$count $kind"}] ", "]
  lappend lines "$clock: $total cells ($parts)"
}
if {[llength $tree] == 0} {
  set lines {}
}
section "Clock-tree cells" $lines

# hold-repair cells by stage
set lines {}
lappend lines [format "%-11s %7s %6s %8s  %s" stage present added removed database]
foreach stage $stages {
  lassign $stage label present added_cells removed path
  lappend lines [format "%-11s %7d %6d %8d  %s" $label $present $added_cells $removed [shown $path]]
}
set masters [dict create]
dict for {name bucket} $instance_bucket {
  if {$bucket eq "hold_buffers"} {
    dict incr masters [dict get $instance_master $name]
  }
}
if {[llength $stages] > 0} {
  set present [tcl::mathop::+ 0 {*}[dict values $masters]]
  lappend lines "$present hold-repair cells in [shown $database]:"
  foreach master [lsort [dict keys $masters]] {
    lappend lines [format "  %-22s %6d" $master [dict get $masters $master]]
  }
  if {[lindex $stages end 1] != $present} {
    fail "the last stage holds [lindex $stages end 1] hold-repair cells, $database $present"
  }
}
section "Hold repair by stage" $lines

# power by sign-off's groups
set lines {}
foreach {name label} {
  power_mw "total"
  internal_power_mw "internal"
  switching_power_mw "switching"
  leakage_power_mw "leakage"
  clock_power_mw "clock"
  sequential_power_mw "sequential"
  combinational_power_mw "combinational"
  macro_power_mw "macro"
  pad_power_mw "pad"
} {
  lappend lines [format "%-24s %10s mW" $label [mw [dict get $power $name]]]
}
if {$top} {
  set tiles [expr {int([dict_get $sums tiles cells])}]
  lappend lines "Sign-off's internal, switching and leakage parts cover the instances of power/instances.tsv"
  lappend lines "alone. Its total and its macro group add each tile's own run and each stated macro power:"
  lappend lines [format "%-36s %10s mW" "instances" [mw $instances_total]]
  lappend lines [format "%-36s %10s mW" "$tiles tiles at [mw [dict get $tile_power power_mw]] mW" \
    [mw [expr {$tiles * [dict get $tile_power power_mw]}]]]
  dict for {master milliwatts} $added {
    set count [llength [lsearch -all -exact [dict values $instance_master] $master]]
    lappend lines [format "%-36s %10s mW" "$count $master at $milliwatts mW" [mw [expr {$count * $milliwatts}]]]
  }
}
section "Power by group" $lines

# power by unit
set lines {}
lappend lines [format "%-24s %8s %6s %9s %9s %9s %9s %9s %6s" unit cells repair internal switching leakage added total share]
set sum 0.0
foreach {bucket label} $buckets {
  set total 0.0
  foreach part {internal switching leakage added} {
    set total [expr {$total + [dict_get $sums $bucket $part]}]
  }
  dict set sums $bucket total $total
  set sum [expr {$sum + $total}]
}
set power_mw [dict get $power power_mw]
foreach {bucket label} $buckets {
  if {![dict exists $sums $bucket]} {
    continue
  }
  lappend lines [format "%-24s %8d %6d %9s %9s %9s %9s %9s %5.1f%%" $label \
    [expr {int([dict_get $sums $bucket cells])}] [expr {int([dict_get $sums $bucket repair])}] \
    [mw [dict_get $sums $bucket internal]] [mw [dict_get $sums $bucket switching]] \
    [mw [dict_get $sums $bucket leakage]] [mw [dict_get $sums $bucket added]] \
    [mw [dict get $sums $bucket total]] [expr {100.0 * [dict get $sums $bucket total] / $power_mw}]]
}
set difference [expr {100.0 * ($sum - $power_mw) / $power_mw}]
set sources [dict create]
dict for {name how} $instance_how {
  if {[dict get $instance_bucket $name] eq "other_repair_buffers"} {
    dict incr sources [string map {port: {port }} $how]
  }
}
dict for {source count} $sources {
  lappend lines "$count other repair buffers are driven from $source and serve several units"
}
lappend lines [format "%-24s %74s" "sum of the units" [mw $sum]]
lappend lines [format "%-24s %74s" "sign-off power_mw" [mw $power_mw]]
lappend lines [format "difference %.4f%%" [expr {abs($difference) < 0.00005 ? 0.0 : $difference}]]
lappend lines [format "clock tree %s mW, sign-off's clock group %s mW" \
  [mw [dict_get $sums clock_tree total]] [mw [dict get $power clock_power_mw]]]
if {$top} {
  set without [expr {$sum - [dict get $sums tiles total]}]
  lappend lines [format "without the tiles %s mW" [mw $without]]
}
section "Power by unit" $lines
if {abs($difference) > 0.1} {
  fail [format "the units add to %s mW, sign-off's power_mw is %s mW (%.3f%%)" [mw $sum] [mw $power_mw] $difference]
}

# write the report
set text {}
lappend text "$level clock-tree and power report"
lappend text "Written by scripts/clock_report.sh (scripts/clock_report.tcl and scripts/clock_report_summary.tcl)."
lappend text ""
lappend text "database     [shown $database]"
dict for {corner files} $parasitics {
  foreach file [lsort -unique [dict values $files]] {
    lappend text "parasitics   [shown $file] at $corner"
  }
}
lappend text "sign-off     [shown $report_json]"
lappend text "             [shown $instances_file]"
if {$top} {
  lappend text "tile views   [shown [dict get $tile_clock_files SS]] ([dict get $tile_means SS] ps)"
  lappend text "             [shown [dict get $tile_clock_files FF]] ([dict get $tile_means FF] ps)"
  lappend text "tile power   [shown $tile_json]"
}
lappend text "Arrivals are in ps from the clock's port to each clock pin, midway between the early and the late"
lappend text "arrival of the rising edge, with the committed constraints of each mode, one corner a session."
lappend text "Shift mode reads the flop Liberty without the clock gates' conditional fall arc, as the Vt stage"
lappend text "does. The parasitics are sign-off's own extraction unless other files are named above, so the"
lappend text "register mean is the figure that sign-off reports. Power is sign-off's, at TT with the workload's"
lappend text "activity."
if {$top} {
  lappend text "Tile registers are each tile's clock pin plus the tile's mean, so their minimum and maximum"
  lappend text "are over the eight tiles. Repair cells go to the unit of their loads, or else of their driver."
  lappend text "A chain of repair buffers that reaches a tile pin counts as repeaters to the tiles."
} else {
  lappend text "Repair cells go to the unit of their loads, or else of their driver."
}
foreach {heading lines} $sections {
  if {[llength $lines] < 2} {
    fail "the section '$heading' is empty"
  }
  lappend text "" $heading [string repeat = [string length $heading]] {*}$lines
}
foreach heading {"Clock arrival" "Clock-tree cells" "Hold repair by stage" "Power by group" "Power by unit"} {
  if {[lsearch -exact $text $heading] < 0} {
    fail "the report has no section '$heading'"
  }
}
set channel [open $::env(REPORT).partial w]
puts $channel [join $text \n]
close $channel
file rename -force $::env(REPORT).partial $::env(REPORT)
puts "clock_report: wrote $::env(REPORT)"
puts [format "clock_report PASS: %s, units add to %s mW against sign-off's %s mW" $level [mw $sum] [mw $power_mw]]
