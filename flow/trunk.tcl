source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
set out [stage_dir trunk]

load_kit
read_db $build_dir/hold/$design.odb
set block [ord::get_db_block]
set_routing_layers -signal $route_min_layer-$route_max_layer

# the clock trunk routed again on its own
# The detailed routes of the repair on extracted wires rip up the trunk's wide wire among fixed neighbours and left
# it open: net38497, from the clk_core input buffer to the root of the tree, was in two pieces at sign-off.
# Unrouted and routed alone from a fresh global route, it connected in four rounds in a trial. The trunk is
# every net with a non-default rule but the clock port's own, whose wire the repair stage keeps.
remove_fillers
global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
set trunk [lmap net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [llength [$net getBTerms]]} continue
  set net
}]
if {![llength $trunk]} {
  error "no clock trunk net with a non-default rule"
}
puts "trunk nets: [lmap net $trunk { $net getName }]"
unroute $trunk
global_route -end_incremental -allow_congestion
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set clock_report [open $out/clock_wires.txt w]
route_holding_clocks $block $out/drc.rpt $iterations $clock_report [clock_port_nets $block]
close $clock_report
check_antennas -report_file $out/antenna.rpt

# fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $out/$design.odb
