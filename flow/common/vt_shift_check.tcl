# Shift-mode check of the threshold-voltage recovery

# The recovery stage starts this session with the shift constraints as
# STAGE_SDC. It writes each endpoint's slacks and, given the slacks of the
# database before recovery, the cells on the paths that now miss.
source [file join $::env(FLOW_DIR) common vt_timing.tcl]
source [file join $common_dir shift_hold.tcl]
open_level $::env(VT_SPEF)

# slacks of every endpoint
set slacks [endpoint_slacks]
set channel [open $::env(VT_SHIFT_CHECK) w]
foreach entry [corner_slacks] {
  puts $channel [list worst {*}$entry]
}
dict for {name values} $slacks {
  puts $channel [list endpoint $name {*}$values]
}

# cells on the paths that miss
if {[info exists ::env(VT_SHIFT_BASELINE)]} {
  set before [dict create]
  set baseline [open $::env(VT_SHIFT_BASELINE)]
  foreach line [split [read $baseline] "\n"] {
    if {[lindex $line 0] eq "endpoint"} {
      dict set before [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $baseline
  foreach miss [endpoint_misses $before $slacks] {
    lassign $miss name kind
    puts $channel [list miss $name $kind [path_cells $name $kind]]
  }
}
close $channel
puts "vt: wrote $::env(VT_SHIFT_CHECK)"
