# Top stage procedures

source [file join $::env(FLOW_DIR) common stage.tcl]
set top_flow_dir [file join $::env(FLOW_DIR) top]

# register file and tile views
set sram_lef $platform_dir/lef/fakeregfile_64x64.lef
set sram_lib $library_dir/fakeregfile_64x64.lib
set tile_lef $::env(TOP_TILE_LEF)
array set tile_lib [list slow $::env(TOP_TILE_LIB_SLOW) fast $::env(TOP_TILE_LIB_FAST)]

# read the LEF of cells and macros
proc read_top_layout_views {} {
  global sram_lef tile_lef
  read_cell_views
  read_lef $sram_lef
  read_lef $tile_lef
}

# read the Liberty of cells and macros at every corner
# The register file has a typical view only, which every corner reads under a wider derate.
proc read_top_timing_views {} {
  global sram_lib tile_lib
  read_timing_views $::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_lib($corner)
  }
}

# read the previous stage's database with the macros' timing views
proc open_top_stage {} {
  puts "stage: reading $::env(STAGE_INPUT)"
  read_db $::env(STAGE_INPUT)
  read_missing_cell_views
  read_top_timing_views
  set_dont_use $::dont_use_cells
  read_constraints $::env(STAGE_SDC)
  set_parasitics
}

# microns from database units
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# database units from microns
proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# instance name without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
