# Top placement

source [file join $::env(FLOW_DIR) top top_stage.tcl]
open_top_stage
set block [ord::get_db_block]

# target density
# The spine has room to spare, so cells spread to where their wires lead rather than pack.
set density 0.60

# remove the synthesis buffers
remove_buffers

# lift the keep-out's placement blockage for global placement
# The placer counts a blockage as fixed area inside every fence, which drives the fences' target
# density below zero. The keep-out has no rows, so no cell lands there meanwhile, and the blockage
# is restored before legalization.
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# place the cells without the pins
global_placement -skip_io -density $density

# stitch the scan chains by location
source [file join $top_flow_dir scan_stitch.tcl]

# place the pins against the cells
source [file join $top_flow_dir pins.tcl]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# buffer the ports
# buffer_ports leaves out the scan enable, which the constraints hold by case analysis.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# put the port buffers of the packer and the ring inside their fences
# The fences reach the tob and ring pins, so a buffer left outside would sit far from its pin.
foreach {name pattern} {packer tob_* ring ring_*} {
  set group [$block findGroup $name]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
        $group addInst $inst
      }
    }
  }
}

# place again with timing
# Global routing of the placed top uses 15% of the tracks with no overflow, so the routability
# mode, whose estimate counts the tiles' blocked layers as congestion, is left out.
global_placement -timing_driven -density $density

# restore the keep-out's blockage
foreach box $keepout_boxes {
  odb::dbBlockage_create $block {*}$box
}

# repair slew, capacitance and fanout
# The case analysis also keeps repair off the scan enable's net of some 6,000 pins, so it is
# lifted for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legalize
# A cell between a fence's registers and its port buffer stays outside the fence, and the placer
# can draw it so far into the fence that the legalizer finds no site within reach (DPL-0036 on
# the inverter ahead of ring_dout's buffer, with views of the placed tile). If legalizing stops,
# the drivers of the fences' port buffers join their fences and the cells are legalized again.
if {[catch {detailed_placement} message]} {
  puts "place: legalizing stopped ($message)"
  foreach group [$block getGroups] {
    foreach buffer [$group getInsts] {
      if {[[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
        continue
      }
      set net [[$buffer findITerm A] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [$driver getGroup] eq "NULL"} {
          $group addInst $driver
          puts "place: [$driver getName] joins fence [$group getName]"
        }
      }
    }
  }
  detailed_placement
}

# repair setup
# The margin keeps 30 ps in hand for the clock tree and routing.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose

# legalize the repairs
detailed_placement
optimize_mirroring
global_connect

# dissolve the unit fences
# check_placement stops on a range error in a database with fences, and the later stages need
# none: the units stay where they were placed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# check
check_legal
check_macros
check_supplies
check_constrained
estimate_parasitics -placement

# worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > [file join $::env(STAGE_REPORTS) worst_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > [file join $::env(STAGE_REPORTS) worst_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(STAGE_REPORTS) electrical.rpt]

report_stage place
save_stage
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
