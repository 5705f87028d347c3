# Shift-mode check of the threshold-voltage recovery

# The recovery stage starts this session with the shift constraints as
# STAGE_SDC. It writes each endpoint's slacks and, given the slacks of the
# database before recovery, the cells on the paths that now miss.
source [file join $::env(FLOW_DIR) common vt_timing.tcl]

# read the flop Liberty with the clock gates mended, beside the report
# The constraints hold scan_en at 1 on its port, as sign-off does.
source [file join $::env(FLOW_DIR) common shift_mode.tcl]
read_mended_clock_gates [file join [file dirname $::env(VT_SHIFT_CHECK)] liberty]
open_level $::env(VT_SPEF)

# scan enables held and every gated flop clocked
check_shift_mode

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
