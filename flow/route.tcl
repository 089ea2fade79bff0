source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir route]

load_kit
read_db $build_dir/grt/$design.odb
if {![grt::have_routes]} {
  read_guides $build_dir/grt/$design.guide
}

# detailed route
# The first pass over the congested band is bounded to ten rounds of repair, so that it ends with its
# violations counted rather than running for hours.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set_routing_layers -signal $route_min_layer-$route_max_layer
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
  -droute_end_iter 10 -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/$design.odb
