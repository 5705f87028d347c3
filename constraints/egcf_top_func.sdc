# Top constraints, functional mode

# clocks
create_clock -name core_clk -period 891 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# clock slew
# 89 ps, a tenth of the functional period, on every clock path at every corner. The trees are
# built to it at SS, and the clock slew check reads each pin of the final layouts against it.
set_max_transition -clock_path 89 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SRAM derate
# The register file has only a typical view, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# scan held off
# Shift paths are timed in the shift mode, at its own period.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# supercell streams, west edge
set_input_delay {*}$core_outside -max 360 [get_ports {sc_data[*] sc_valid[*] sc_start[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sc_data[*] sc_valid[*] sc_start[*]}]

# trigger objects, east edge
set_output_delay {*}$core_outside -max 400 [get_ports {tob_data[*] tob_valid tob_frame}]
set_output_delay {*}$core_outside -min 0 [get_ports {tob_data[*] tob_valid tob_frame}]

# configuration ring, north edge
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_din ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_din ring_shift ring_capture ring_update}]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_dout]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_dout]

# scan ports
# They are idle in this mode and carry no budget of their own, so each side gets a nominal 100 ps,
# which keeps the chains' ends timed. Chain 19 shifts on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# asynchronous resets
# Both are asserted asynchronously at the synchronizers' set and clear pins and released through
# two flops, so only the wire is bounded, to one core_clk period. check_setup wants an input delay
# on every input: the zero delays name each reset's own clock and add nothing to the bound.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 891 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring to core crossings
# The update and capture requests pass two-flop synchronizers, and the ring register that the core
# copies holds still while a request is open, so one core_clk period bounds the skew of its bits.
set_max_delay 891 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring crossings
# The acknowledge and the core reset state pass two-flop synchronizers, and the holding register
# that the ring side loads is written before the acknowledge rises, so one core_clk period bounds it.
set_max_delay 891 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
