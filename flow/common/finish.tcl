# Finish procedures

# fill, check and write the routed design with its netlist and parasitics
proc finish_stage {} {
  global vt_flavours view_flavours
  set block [ord::get_db_block]
  set reports $::env(STAGE_REPORTS)
  set tag [vt_tag [lindex $vt_flavours 0]]

  # fill every gap in the rows
  # Plain fillers only, of every flavour in use, since a gap takes the implant
  # of its neighbours. Decap cells placed after routing can break spacing to
  # the wires.
  set fillers {}
  foreach flavour $view_flavours {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $flavour] FILLERxp5_ASAP7_75t_[vt_tag $flavour]
  }
  filler_placement $fillers
  check_legal
  global_connect
  check_supplies

  # fail on a row with a gap
  set units [$block getDbUnitsPerMicron]
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set gap [expr {($row_area - $cell_area) / $units / $units}]
  if {abs($gap) > 0.001} {
    error [format "finish: %.3f um2 of the rows left unfilled" $gap]
  }
  puts "check: every row filled"

  # final checks
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  check_antennas -report_file [file join $reports antennas.rpt]
  if {![design_is_routed]} {
    error "finish: some nets are not routed"
  }

  # database, DEF and netlist
  # They are written before extraction, which drops the router's patches.
  save_stage
  write_def [file rootname $::env(STAGE_OUTPUT)].def
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_$tag] [file rootname $::env(STAGE_OUTPUT)].v
  puts "finish: wrote the DEF and the netlist"

  # parasitics
  # The vias get the platform's resistances, which the technology LEF lacks.
  # The kit has one set of extraction rules, so both corners read the same file.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set spef [file rootname $::env(STAGE_OUTPUT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
  time_on_wires
  puts "finish: wrote $spef"

  # timing with extracted parasitics
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $reports worst_setup.rpt]
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [file join $reports worst_hold.rpt]
  report_clock_skew > [file join $reports clock_skew.rpt]
  report_clock_skew -hold >> [file join $reports clock_skew.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports electrical.rpt]
  report_stage final
}
