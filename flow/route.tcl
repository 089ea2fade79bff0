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

# antennas on the routed wires
# The diodes take the place of fill, and the router then mends the nets that they join.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/drc_antenna$round.rpt -droute_end_iter $iterations -verbose 1
}
check_antennas -report_file $out/antenna.rpt

write_db $out/$design.odb
