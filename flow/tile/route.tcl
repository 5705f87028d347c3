# Tile routing

source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $common_dir routing.tcl]
set ::clock_tree_built 1
open_stage
set reports $::env(STAGE_REPORTS)

# global route
# Signals use M2 to M5 and reach the cells' M1 pins through V1.
route_global $reports

# repair with global-route parasitics
# Setup repair keeps every buffer: removing one undoes the hold repair of
# the tree stage on the input paths, whose window is only a few ps wide.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]
report_global_route $reports

# stop before detailed routing unless timing is nearly met
# A miss of a few ps is left to the final repair on extracted parasitics.
check_global_slack -10.0 -2.0

# detailed route
route_detailed $reports

report_stage route
save_stage
