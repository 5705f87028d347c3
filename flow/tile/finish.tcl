# Tile finish

source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $common_dir finish.tcl]
set ::clock_tree_built 1
open_stage
finish_stage
