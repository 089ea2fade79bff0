source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir grt]

load_kit
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $flow_dir/wire_rc.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use [concat $dont_use sg13g2_buf_1]

# antenna diodes at the SRAMs' pins
source $flow_dir/incremental.tcl
set block [ord::get_db_block]
set diodes [macro_pin_diodes $block macro_antenna]
global_connect
legalise $block $diodes

# global route
# Metal2 keeps 40% of its tracks back for the access to the cells' pins: at 0.10 the detailed route left
# about 210,000 shorts and spacing violations on Metal2. The vertical capacity is short, so Metal4 stays
# near full use; at 0.50 on Metal2 and 0.10 on Metal4 the route overflowed by 49,601 track edges. The
# rip-up rounds are bounded so that a run that cannot converge ends with its overflow in the report.
set_routing_layers -signal $route_min_layer-$route_max_layer
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# timing on the global routes
# Placement parasitics miss the wires that the router takes around the SRAMs, so repair times the routes
# themselves, with the layer capacitance scaled to extraction. The resizer routes the nets that it changes,
# and the cells that legalization moves are routed again between the incremental marks.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators > $out/electrical_routed.txt

# Margins from the spread of single nets and endpoints on the route of 37ec71b (Beverley-EBCOT plan, Global
# route): 27% covers the 95th percentile of a long net's extracted load over its estimate, 0.32 ns of setup
# and 0.05 ns of hold the 95th percentile of the estimate's optimism at the endpoints near the worst, and the
# setup margin adds the block's own 0.20 ns.
repair_design -slew_margin 27 -cap_margin 27
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.52 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.05 -setup_margin 0.52 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# antennas, with a margin because the global route only estimates the final wires
# Each round reroutes the repaired nets globally, which took over 20 minutes a round here; the routed stage
# repairs what is left on the real wires.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30

# fill cells once the diodes are placed; decap cells stay out because they break rule M1.b on this kit
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_guides $out/$design.guide
write_db $out/$design.odb
