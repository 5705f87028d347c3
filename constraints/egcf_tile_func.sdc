# Tile constraints, functional mode

# core clock
create_clock -name core_clk -period 891 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# clock slew
# 89 ps, a tenth of the functional period, on every clock path at every corner. The trees are
# built to it at SS, and the clock slew check reads each pin of the final layouts against it.
set_max_transition -clock_path 89 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan held off
# Shift paths are timed in the shift mode, at its own period.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every input is registered at the pin: 60 ps of buffer and wire to the
# register, its setup (40 ps for SDFH at SS) and 34 ps for the 5% OCV of the
# tile's tree, which is about 280 ps at SS, leave
# 891 - 27 - 60 - 40 - 34 = 730 ps for the top.
set input_late 730
# Hold at the row, configuration and reset inputs counts from 30 ps after
# the edge: the top launches each of them from a register, whose
# clock-to-output is at least 33 ps at the fast corner (SDFHx1, CLK to QN at
# the lightest load). From the edge itself, the 5% OCV on the tile's tree at
# the reference and the capturing register leaves no delay between the pin
# and its register that meets both setup and hold.
set input_early 30

# row buses
set_input_delay {*}$outside -max $input_late [get_ports {row_lo_data[*] row_mid_data[*] row_hi_data[*] row_valid row_word[*]}]
set_input_delay {*}$outside -min $input_early [get_ports {row_lo_data[*] row_mid_data[*] row_hi_data[*] row_valid row_word[*]}]

# configuration
set_input_delay {*}$outside -max $input_late [get_ports {cfg_enable cfg_seed_threshold[*] cfg_object_threshold[*] cfg_coefficient[*]}]
set_input_delay {*}$outside -min $input_early [get_ports {cfg_enable cfg_seed_threshold[*] cfg_object_threshold[*] cfg_coefficient[*]}]

# reset
set_input_delay {*}$outside -max $input_late [get_ports core_rst]
set_input_delay {*}$outside -min $input_early [get_ports core_rst]

# scan
# The scan inputs come from the chip's pins, so their hold counts from the edge.
set_input_delay {*}$outside -max $input_late [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]

# scan_in reaches only SI pins, which the scan mux ignores while scan_en is
# 0. Its setup is timed in the shift mode, and its hold here and there.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Every output comes from a register at the pin: its clock-to-output
# (85 ps for SDFH at SS) and 60 ps of wire and buffer leave
# 891 - 27 - 85 - 60 = 719 ps for the top.
set output_late 719
set output_early 0

# objects
set_output_delay {*}$outside -max $output_late [get_ports {obj_valid obj_data[*] obj_overflow}]
set_output_delay {*}$outside -min $output_early [get_ports {obj_valid obj_data[*] obj_overflow}]

# scan
set_output_delay {*}$outside -max $output_late [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_early [get_ports {scan_out[*]}]
