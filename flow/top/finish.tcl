# Top finish

source [file join $::env(FLOW_DIR) top top_stage.tcl]
source [file join $common_dir finish.tcl]
set ::clock_tree_built 1
open_top_stage
set_propagated_clock [all_clocks]
finish_stage
