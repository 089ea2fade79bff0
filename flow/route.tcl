source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir route]

load_kit
read_db $build_dir/grt/$design.odb
if {![grt::have_routes]} {
  read_guides $build_dir/grt/$design.guide
}

# detailed route
# Bounded to ROUTE_ITERATIONS rounds (30 by default), so that a route that cannot converge still ends with
# its violations counted and its database written; a clean route stops as soon as no violation is left.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set_routing_layers -signal $route_min_layer-$route_max_layer
detailed_route -output_drc $out/drc.rpt -droute_end_iter $iterations -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/$design.odb
