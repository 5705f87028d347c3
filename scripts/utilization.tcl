# Placement utilization

source [file join [file dirname [info script]] layout_common.tcl]

if {[info exists ::env(SELF_TEST)]} {
  self_test [info script] {crowd}
}
if {![info exists ::env(UTIL_MAX)]} {
  puts "utilization FAIL: UTIL_MAX (percent) is not set"
  exit 2
}
set block [open_level]

# crowd a copy with buffers in memory for the self-test
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "crowd"} {
  crowd $block
}

# report
set figures [measure_utilization $block]
dict with figures {
  puts [format "core area                    %10.1f um2" $core]
  puts [format "macros, blockages, keep-out  %10.1f um2 (%d macros)" $blocked $macro_count]
  puts [format "area for cells               %10.1f um2" $free]
  puts [format "standard cells               %10.1f um2 (%d)" $cell $cell_count]
  puts [format "taps                         %10.1f um2 (%d)" $tap $tap_count]
  puts [format "fill and decap, left out     %10.1f um2 (%d)" $fill $fill_count]
  puts [format "utilization %.2f%% with taps, %.2f%% without, limit %.2f%%" \
    $percent $percent_without_taps $::env(UTIL_MAX)]
  if {$percent > $::env(UTIL_MAX)} {
    puts "utilization FAIL: $::env(LEVEL) over the limit"
    exit 1
  }
}
puts "utilization PASS: $::env(LEVEL)"
