source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
set out [stage_dir trunk]

load_kit

set trunk_load_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
# The mean clk_core arrival at the port registers is trimmed to release 1.0's sign-off figures (2.333 ns
# slow, 0.989 ns fast). The recovery stage's route puts the final report's arrival about 5 ps after this
# stage's measure at the slow corner and 3 ps at the fast one, and sign-off reads 4 to 6 ps and 3.5 ps under
# the final report, so the two offsets cancel and the target is 1.0's figures.
set trunk_arrival_target {slow 2.333 fast 0.989}
set trunk_arrival_window 0.020

# mean clk_core arrival at the port registers, in a session of its own
# Extraction rewrites the routed wires, so the trim below writes each route to a database and measures it
# here (TRUNK_MEASURE names the database), as the stage report does: the extraction of each corner, no
# derates, late arrival at the slow corner and early at the fast one.
if {[info exists ::env(TRUNK_MEASURE)]} {
  source $flow_dir/extract.tcl
  source $flow_dir/clock_gates.tcl
  set prefix [file rootname $::env(TRUNK_MEASURE)]
  read_db $::env(TRUNK_MEASURE)
  set ::clock_tree_built 1
  read_sdc $sdc_func
  source $platform_dir/setRC.tcl
  extract_corners $prefix
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  unset_timing_derate
  set late {}
  set early {}
  foreach name [dict keys [port_registers]] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne "clk_core"} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    error "no port register clocked by clk_core"
  }
  set result [open $prefix.arrival w]
  puts $result [format "slow %.4f fast %.4f registers %d" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [llength $late]]
  close $result
  file delete $prefix.spef {*}[lmap corner [dict keys $corner_libs] { string cat ${prefix}_$corner.spef }]
  exit
}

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
puts "trunk nets: [lmap net $trunk { $net getName }]"

# The trunk's wire at triple width, double spacing. Its driver, not its wire, sets most of its delay, so the
# width moves the arrival by no more than the route's own scatter (design specification, section Clock
# tree). Without any load the trunk arrives after the target on this placement, and loads only add delay.
create_ndr -name clock_trunk_upper -width *3 -spacing *2
foreach net $trunk {
  assign_ndr -ndr clock_trunk_upper -net [$net getName]
}

set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set clock_report [open $out/clock_wires.txt w]
global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_0.rpt
route_trunk $block $trunk $out/drc_0.rpt $iterations $clock_report
set measured [dict create 0 [trunk_arrival $out/trim_0.odb]]

# dummy loads at the far end of the trunk
# On Metal4 and Metal5 the trunk has less capacitance than on the Metal2 and Metal3 routes that the tree was
# balanced on, and its delay moves by more than 20 ps from one route to the next, so the stage measures the
# arrival on its own route and trims it with dummy loads beside the root buffer of the tree. A load there
# moves every sink of the trunk alike, as a longer wire would. The loads are inverters whose outputs stay
# open, like the tree builder's own (clkload*), and hang on the trunk net that feeds the tree.
set names [lmap net $trunk { $net getName }]
set feed [lmap net $trunk {
  set inner 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] in $names} {
        set inner 1
      }
    }
  }
  if {$inner} continue
  set net
}]
if {[llength $feed] != 1} {
  error "[llength $feed] trunk nets feed the tree, expected one"
}
set feed [lindex $feed 0]

# Delay of a load at the far end, in ps per fF of its slow-corner input capacitance. On the 1.1 repaired
# database the report's slow arrival rose from 2.281 ns without a load to 2.326, 2.373 and 2.311 ns with
# one and two sg13g2_inv_16 (42 fF each) and one sg13g2_inv_8 (21.5 fF), 167 ps for 147 fF, and sign-off's
# fast arrival rose 36 and 24 ps with one sg13g2_inv_16 and one sg13g2_inv_8, 60 ps for 63 fF. A second
# round takes the figures measured on the stage's own first round instead.
set load_delay {slow 1.1 fast 0.9}
set capacitance [dict create]
foreach cell $trunk_load_cells {
  set pin [get_lib_pins -of_objects [lindex [get_lib_cells */$cell] 0] -filter "direction == input"]
  dict set capacitance $cell [expr {1000.0 * [get_property $pin capacitance]}]
}
set offset_before [trunk_offset [dict get $measured 0] $trunk_arrival_target]
set loads {}
set chosen {}
set offset $offset_before
set round 0
# offsets within the router's own scatter (5 ps) are left, since a new route moves the arrival as much
while {[trunk_worst $offset] > ($round ? 1000 * $trunk_arrival_window : 5)} {
  if {$round == 2} {
    error "trunk arrival offset [trunk_format $offset] ps after two rounds of loads, outside $trunk_arrival_window ns"
  }
  if {$round == 1} {
    set load_delay [trunk_load_delay [dict get $measured 0] [dict get $measured 1] $load_delay \
      [tcl::mathop::+ 0 {*}[lmap cell $chosen { dict get $capacitance $cell }]]]
  }
  lassign [trunk_load_choice $offset_before $load_delay $capacitance] chosen predicted
  puts "trunk round [expr {$round + 1}]: offset [trunk_format $offset] ps, load delay [join $load_delay { }] ps/fF,\
    loads [expr {[llength $chosen] ? $chosen : "none"}], predicted offset [trunk_format $predicted] ps"
  # loads only add delay, so a trunk that arrives late without any is left as routed, and sign-off reports
  # the arrival against its goal
  if {[trunk_worst $predicted] > 1000 * $trunk_arrival_window && ![llength $chosen] && ![llength $loads]} {
    puts "trunk arrival offset [trunk_format $offset_before] ps is late by more than $trunk_arrival_window ns without loads:\
      left without loads"
    break
  }
  if {[trunk_worst $predicted] > 1000 * $trunk_arrival_window} {
    error "no set of trunk loads ($trunk_load_cells, up to three of each) brings the arrival offset\
      [trunk_format $offset_before] ps within $trunk_arrival_window ns: best [expr {[llength $chosen] ? $chosen : "none"}] at [trunk_format $predicted] ps"
  }
  if {![llength $chosen] && ![llength $loads]} break
  incr round

  global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_$round.rpt
  foreach load $loads {
    odb::dbInst_destroy $load
  }
  set loads [place_trunk_loads $block $feed $chosen]
  route_trunk $block $trunk $out/drc_$round.rpt $iterations $clock_report
  dict set measured $round [trunk_arrival $out/trim_$round.odb]
  set offset [trunk_offset [dict get $measured $round] $trunk_arrival_target]
}
close $clock_report

# trim record
set arrival [dict get $measured $round]
set trim [open $out/trim.txt w]
puts $trim "target_ns slow [dict get $trunk_arrival_target slow] fast [dict get $trunk_arrival_target fast]"
puts $trim [format "arrival_before_ns slow %.3f fast %.3f" [dict get $measured 0 slow] [dict get $measured 0 fast]]
puts $trim "offset_before_ps [trunk_format $offset_before]"
puts $trim "rounds $round"
puts $trim "loads [expr {[llength $chosen] ? $chosen : "none"}]"
puts $trim [format "load_capacitance_ff %.1f" [tcl::mathop::+ 0 {*}[lmap cell $chosen { dict get $capacitance $cell }]]]
puts $trim [format "arrival_after_ns slow %.3f fast %.3f" [dict get $arrival slow] [dict get $arrival fast]]
puts $trim "offset_after_ps [trunk_format $offset]"
close $trim
puts "trunk trim: offset [trunk_format $offset_before] ps before, loads [expr {[llength $chosen] ? $chosen : "none"}],\
  [trunk_format $offset] ps after"

check_antennas -report_file $out/antenna.rpt
trunk_wires $block $trunk $out/trunk_wires.txt

# fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $out/$design.odb
