# Top shift-mode hold repair

# The functional constraints hold scan_en at 0, so the scan paths from one flop's QN to the
# next one's SI get their hold repair here, with the shift constraints read in their place.
# They hold scan_en at 1 on its port, as sign-off does, and the clock gates are mended to pass it.
source [file join $::env(FLOW_DIR) top top_stage.tcl]
source [file join $common_dir shift_hold.tcl]
read_mended_clock_gates [file join $::env(STAGE_REPORTS) liberty]
set ::clock_tree_built 1
open_top_stage
set_propagated_clock [all_clocks]
repair_shift_hold
