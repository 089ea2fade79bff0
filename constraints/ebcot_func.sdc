set core_period 8.695
set ring_period 50.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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

# function mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# wavelet input, tier-2 and truncation outputs, scan ports on the core chains
set core_outside [at_mean_arrival clk_core]
set core_budget [expr {0.40 * $core_period}]
set core_inputs [get_ports {wv_valid wv_data[*] wv_first wv_tag[*] wv_band[*] wv_weight[*] wv_group_end
  t2_ready tr_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {wv_ready t2_valid t2_data[*] t2_tag[*] t2_last t2_bytes[*] tr_valid tr_data[*] tr_last
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# register ring and its scan chain
set ring_outside [at_mean_arrival ring_clk]
set ring_budget [expr {0.45 * $ring_period}]
set ring_scan_budget [expr {0.40 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
# Both resets assert asynchronously and are released through their domain's synchroniser, so they carry no
# budget of a clock. A zero input delay starts their paths, and one core period bounds them up to the
# synchronisers and the scan bypass.
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings between ring_clk and clk_core
# The configuration and status words wait in holding registers that stay unchanged until the other side has
# acknowledged, and each request and acknowledge enters the other domain through a two-flop synchroniser.
# One core period bounds every such path, and hold does not apply between the asynchronous clocks.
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
