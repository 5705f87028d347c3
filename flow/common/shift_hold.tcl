# Shift-mode hold repair

# hold scan_en at the flops' SE pins only
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every gated flop untimed and move the mean arrival that
# the port budgets count from. The constraints' case analysis on the port is
# moved to the flops while they are read, in every SDC read after this file.
rename set_case_analysis set_case_analysis_everywhere
proc set_case_analysis {value objects} {
  if {[llength $objects] == 1 && [get_name $objects] eq "scan_en"} {
    set objects [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  }
  set_case_analysis_everywhere $value $objects
}

# repair hold in shift mode, with the functional mode's margin, and legalize
proc repair_shift_hold {} {
  estimate_parasitics -placement
  time_on_wires
  report_stage shift_before
  repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose

  # legal placement
  detailed_placement
  check_legal
  global_connect
  check_supplies
  estimate_parasitics -placement

  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [file join $::env(STAGE_REPORTS) worst_hold_shift.rpt]
  report_stage shift
  save_stage
}
