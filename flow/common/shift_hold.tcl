# Shift-mode hold repair

source [file join $common_dir shift_mode.tcl]

# repair hold in shift mode, with the functional mode's margin, and legalize
proc repair_shift_hold {} {
  # shift timing on the placed wires
  estimate_parasitics -placement
  time_on_wires
  check_shift_mode
  report_stage shift_before

  # hold repair
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose
  puts "shift: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added by hold repair"

  # legal placement
  detailed_placement
  check_legal
  global_connect
  check_supplies
  estimate_parasitics -placement

  # shift timing after repair
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [file join $::env(STAGE_REPORTS) worst_setup_shift.rpt]
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [file join $::env(STAGE_REPORTS) worst_hold_shift.rpt]
  report_stage shift
  save_stage
}
