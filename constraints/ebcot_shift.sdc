set shift_period 40.0
set core_period 8.695

# clk_core
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ring_clk
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift opens every clock gate and takes the internal resets straight from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# every port at 40% of the shift period
set shift_budget [expr {0.40 * $shift_period}]

# core chains and the core's interfaces
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {wv_valid wv_data[*] wv_first wv_tag[*] wv_band[*] wv_weight[*] wv_group_end
  t2_ready tr_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {wv_ready t2_valid t2_data[*] t2_tag[*] t2_last t2_bytes[*] tr_valid tr_data[*] tr_last
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ring chain and the register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_out_ready scan_in[8]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# asynchronous resets
# In shift the resets reach every register through the scan bypass and stay inactive while the chains shift.
# They assert asynchronously, so as in function mode a zero input delay starts their paths and one core
# period bounds them.
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings between ring_clk and clk_core
# The two clocks stay asynchronous in shift. The holding registers and synchroniser first stages keep the
# function mode's bound of one core period, and hold does not apply between the clocks.
set config_hold [get_cells u_ring.config_hold*_reg]
set status_hold [get_cells u_ring.status_hold*_reg]
set crossing_syncs [get_pins {u_ring.u_config_request_sync.first_stage*_reg/D u_ring.u_config_acknowledge_sync.first_stage*_reg/D
  u_ring.u_status_request_sync.first_stage*_reg/D u_ring.u_status_acknowledge_sync.first_stage*_reg/D}]
set_max_delay $core_period -ignore_clock_latency -from $config_hold -to [get_clocks clk_core]
set_false_path -hold -from $config_hold -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from $status_hold -to [get_clocks ring_clk]
set_false_path -hold -from $status_hold -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -to $crossing_syncs
set_false_path -hold -to $crossing_syncs
