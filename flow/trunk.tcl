source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
set out [stage_dir trunk]

load_kit
read_db $build_dir/hold/$design.odb
set block [ord::get_db_block]
set_routing_layers -signal $route_min_layer-$route_max_layer

# the clock trunk routed again on its own
# The detailed routes of the repair on extracted wires rip up the trunk's wide wire among fixed neighbours and
# left it open: net38497, from the clk_core input buffer to the root of the tree, was in two pieces at
# sign-off. Unrouted and routed alone from a fresh global route, it connected in four rounds in a trial. The
# trunk is every net with a non-default rule but the clock port's own, whose wire the repair stage keeps.
# The trunk runs on Metal4 and Metal5. Routed again among fixed neighbours on Metal2 and Metal3, net38363 took
# 25 vias in the 1.1 release run against 12 in 1.0's, at 20 ohm a cut in the extraction, and read 970 ohm from
# its driver to the root of the tree against 694: every clk_core sink came about 30 ps later at the slow
# corner, from the route alone. On the upper layers, which only the power grid's straps over the SRAMs share,
# it takes a via stack at each pin and one at each bend, 12 to 17 vias in the trials. Its guides are drawn here
# (upper_layer_guides), since the incremental global router keeps the layers of its first session.
remove_fillers
set trunk [lmap net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [llength [$net getBTerms]]} continue
  set net
}]
if {![llength $trunk]} {
  error "no clock trunk net with a non-default rule"
}

# dummy loads at the far end of the trunk
# On Metal4 and Metal5 the trunk has less capacitance than on the Metal2 and Metal3 routes that the tree was
# balanced on. In a trial on the 1.1 flow's repaired database the mean clk_core arrival at the port registers
# came 26 ps before release 1.0's at the slow corner (2.307 ns by sign-off against 2.333), and every other
# sink of the trunk moved with it. One sg13g2_inv_16 beside the root buffer of the tree added 43, 39 and
# 36 ps at the slow, typical and fast corners; an sg13g2_inv_8, of half its input capacitance, puts the
# arrival back at 1.0's, to which the wavelet stage and the packetizer are balanced (within 20 ps at each
# corner, design specification, section Clock tree). The loads are dummy loads like the tree builder's own
# (clkload*), inverters whose outputs stay open, and they delay every sink of the trunk alike.
set load_count 0
foreach net $trunk {
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  lassign [[$driver getInst] getLocation] x0 y0
  set far ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$far eq "" || $distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  set loads {}
  foreach master_name $trunk_load_cells {
    set load [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkload_trunk_$load_count]
    incr load_count
    $load setOrient [[$far getInst] getOrient]
    $load setLocation {*}[[$far getInst] getLocation]
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
    lappend loads $load
  }
  if {[llength $loads]} {
    legalise $block $loads
    puts "trunk [$net getName]: loads [join $trunk_load_cells { }] beside [[$far getInst] getName]"
  }
}

global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
puts "trunk nets: [lmap net $trunk { $net getName }]"
unroute $trunk
global_route -end_incremental -allow_congestion
foreach net $trunk {
  set count [upper_layer_guides $block $net $trunk_vertical_layer $trunk_horizontal_layer]
  puts "trunk net [$net getName]: $count guides up to $trunk_vertical_layer and $trunk_horizontal_layer"
}
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set clock_report [open $out/clock_wires.txt w]
route_holding_clocks $block $out/drc.rpt $iterations $clock_report [clock_port_nets $block]
close $clock_report
check_antennas -report_file $out/antenna.rpt
trunk_wires $block $trunk $out/trunk_wires.txt

# fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $out/$design.odb
