source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
source $flow_dir/extract.tcl
set out [stage_dir recover]
set step [expr {[info exists ::env(RECOVER_STEP)] ? $::env(RECOVER_STEP) : "repair"}]

# Area recovery on the routed database after the closure stage, timed on its extraction. Delay cells that
# the extracted wires no longer need are removed, those with hold to spare go one size down, and logic
# cells and data buffers go down one size at a time where every path through them keeps recover_setup of
# setup slack and no pin on the net goes above its slew bar. The margins are those of the hold stage, with
# 0.10 ns more setup, since a repair on extracted wires loses up to 0.10 ns once its nets are routed. On a
# net with an SRAM pin the slew bar, recover_slew_sram, keeps the SRAM inputs well inside their 0.6 ns
# limit. Elsewhere recover_slew is a fifth of the cells' 2.5 ns limit and below the 0.6 ns that logic nets
# on the worst setup paths already reach; the setup bar times the slower edge at every cell behind it.
# Cells on clock nets, registers, port buffers and cells held by the flow keep their size, and so does every
# cell on a net whose pins span more than recover_span: such a net is routed again once its pins move and
# can come back far longer, which no setup margin on the old wire covers.
set recover_setup 0.40
set recover_hold 0.10
set recover_guard 0.02
set recover_slew 0.50
set recover_slew_sram 0.30
set recover_target 1700000.0
set recover_span 150.0

load_kit
read_db $build_dir/closure/$design.odb
set block [ord::get_db_block]
# extraction rewrites the routed wires, so it runs in a session of its own, as in the hold stage
if {$step eq "extract"} {
  extract_corners $out/closure
  exit
}
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $out/closure_$corner.spef
}
source $platform_dir/setRC.tcl

proc standard_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# worst hold slack through a pin at one corner, in ns
proc hold_slack {pin corner} {
  set ends [find_timing_paths -through $pin -path_delay min -corner $corner]
  if {![llength $ends]} {
    return 1e3
  }
  return [expr {[[lindex $ends 0] slack] * 1e9}]
}

# worst setup slack through a pin, in ns
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e3}]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# longest half perimeter of the pins of a cell's signal nets, in um
proc net_span {inst} {
  set span 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$net getTermBBox]
    set span [expr {max($span, [microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]])}]
  }
  return $span
}

# worst slew on the net of a driver pin, at its pins, in ns
proc net_slew {pin} {
  set worst 0.0
  foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
    set worst [expr {max($worst, [get_property $net_pin slew_max])}]
  }
  return $worst
}

# whether the net of an instance pin has an SRAM pin
proc macro_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# next smaller size of the same function, or "" where the library has none or the flow bars it
proc weaker_master {name} {
  global dont_use weaker_cache
  if {[info exists weaker_cache($name)]} {
    return $weaker_cache($name)
  }
  set weaker_cache($name) ""
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> function size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {$candidate in $dont_use || ![regexp "^${function}_(\[0-9\]+)\$" $candidate -> other]} continue
      if {$other < $size && ($best eq "" || $other > [lindex $best 1])} {
        set best [list $candidate $other]
      }
    }
  }
  set weaker_cache($name) [lindex $best 0]
  return $weaker_cache($name)
}

proc sta_pin {inst mterm} {
  return [sta::find_pin "[string map {\\ {}} [$inst getName]]/$mterm"]
}

set area_before [standard_cell_area $block]
report_worst_slack -max -digits 3 > $out/before.txt
report_worst_slack -min -digits 3 >> $out/before.txt

set base_state [snapshot $block]
set base_pins [net_pins $block]
remove_fillers
global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
set_dont_use [concat $dont_use sg13g2_buf_1 sg13g2_*df* sg13g2_dlygate*]
set changes [open $out/changes.tsv w]
puts $changes "instance\tchange\tslow_hold_ns\tfast_hold_ns"

# delay cells
# A delay cell's own delay is taken from the fast corner (the smaller of the two) and scaled by 2.2 for
# the slow corner, the ratio of the two corners' tables at the loads that these cells drive. The step
# from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1 is 0.135 ns fast and 0.30 ns slow at those loads.
set removed {}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1" || [$inst isDoNotTouch] || [net_span $inst] > $recover_span} continue
  set output [sta_pin $inst X]
  set arc [get_timing_edges -from [sta_pin $inst A] -to $output]
  set delay [expr {min([get_property $arc delay_min_rise], [get_property $arc delay_min_fall])}]
  set slow [hold_slack $output slow]
  set fast [hold_slack $output fast]
  set ports [expr {[llength [[[$inst findITerm A] getNet] getBTerms]] + [llength [[[$inst findITerm X] getNet] getBTerms]]}]
  if {!$ports && $fast - $delay >= $recover_hold + $recover_guard && $slow - 2.2 * $delay >= $recover_hold + $recover_guard} {
    lappend removed [$inst getName]
    puts $changes [format "%s\tremoved\t%.3f\t%.3f" [$inst getName] $slow $fast]
  } elseif {$fast - 0.135 >= $recover_hold + $recover_guard && $slow - 0.30 >= $recover_hold + $recover_guard} {
    replace_cell [$inst getName] sg13g2_dlygate4sd2_1
    incr swapped
    puts $changes [format "%s\tsg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1\t%.3f\t%.3f" [$inst getName] $slow $fast]
  }
}
# the delay cell's loads move to its input net; the resizer takes barred cells for no buffers
foreach name $removed {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach load [$output getITerms] {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}
puts "recover: delay cells removed [llength $removed], one size down $swapped"

# logic cells and data buffers
# A cell goes down one size where every path through it keeps recover_setup of setup slack and no pin of
# its net goes above recover_slew. Cells are taken by the area that the step saves, largest first, and by
# setup slack among equal savings, in rounds, until the standard cells are down to recover_target. The
# flow bars sg13g2_buf_1 from repair, which strung it into chains on large fanouts; here a sg13g2_buf_2
# goes to it only where its one net keeps both bars.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
set area [standard_cell_area $block]
for {set round 1} {$round <= 3 && $area > $recover_target} {incr round} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [dict exists $clock_cells $name]
        || [regexp {^(input|output)[0-9]+$} $name]} continue
    set weaker [weaker_master [$master getName]]
    if {$weaker eq "" || [net_span $inst] > $recover_span} continue
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [sta_pin $inst [[$iterm getMTerm] getName]] : [continue]} }]
    if {[llength $outputs] != 1} continue
    set slack [setup_slack [lindex $outputs 0]]
    if {$slack < $recover_setup} continue
    set saving [expr {[master_area [$master getName]] - [master_area $weaker]}]
    lappend candidates [list $name [lindex $outputs 0] $weaker $saving $slack]
  }
  set candidates [lsort -real -decreasing -index 3 [lsort -real -decreasing -index 4 $candidates]]
  set resized 0
  foreach candidate $candidates {
    if {$area <= $recover_target} break
    lassign $candidate name output weaker saving
    set original [[[$block findInst $name] getMaster] getName]
    replace_cell $name $weaker
    set bar [expr {[macro_net [[$block findInst $name] findITerm [get_property $output lib_pin_name]]] ? $recover_slew_sram : $recover_slew}]
    if {[setup_slack $output] < $recover_setup || [net_slew $output] > $bar} {
      replace_cell $name $original
      continue
    }
    set area [expr {$area - $saving}]
    puts $changes "$name\t$original to $weaker\t\t"
    incr resized
  }
  puts [format "recover: round %d, %d of %d candidates one size down, %.0f um2" $round $resized [llength $candidates] $area]
  if {!$resized} break
}
close $changes

# slew and capacitance of the weaker drivers, and any hold miss
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.0 -setup_margin 0.30 -max_buffer_percent 2
macro_pin_diodes $block recover_macro_antenna
global_connect
set touched [touched_since $block $base_state]
legalise $block $touched
report_worst_slack -max -digits 3 > $out/changed.txt
report_worst_slack -min -digits 3 >> $out/changed.txt
puts [format "recover: standard-cell area %.0f um2, before %.0f um2" [standard_cell_area $block] $area_before]
if {[info exists ::env(RECOVER_TRIAL)]} {
  # a trial ends here, with the edits timed on estimated wires, and writes no database
  exit
}

# detailed route of the changed nets
# Only the clock port nets' wires are held, as in the hold stage: a clock wire that the router moves for a
# new neighbour cannot be put back over that neighbour without a short.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set trunk [lmap net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [llength [$net getBTerms]]} continue
  set net
}]
set trunk_before [lmap net $trunk { list [[$net getWire] count] [[$net getWire] length] }]
set rerouted [nets_to_reroute $block $base_pins $touched]
puts "recover: cells touched: [llength $touched], nets to reroute: [dict size $rerouted]"
unroute [dict values $rerouted]
global_route -end_incremental -allow_congestion
set clock_report [open $out/clock_wires.txt w]
route_holding_clocks $block $out/drc.rpt $iterations $clock_report [clock_port_nets $block]

# antennas on the rerouted nets, as in the hold stage
set all_nets [dict create]
foreach net [$block getNets] {
  dict set all_nets [$net getName] $net
}
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $out/antenna_$round.rpt
  set violating [violating_pins $block $out/antenna_$round.rpt $all_nets]
  puts "antenna round $round: [llength $violating] pins over the ratio on rerouted nets"
  if {![llength $violating]} break
  global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_antenna_$round.rpt
  set diodes [add_diodes $block $violating recover_antenna]
  global_connect
  legalise $block $diodes
  unroute [lsort -unique [lmap iterm $violating { $iterm getNet }]]
  global_route -end_incremental -allow_congestion
  route_holding_clocks $block $out/drc_antenna_$round.rpt $iterations $clock_report [clock_port_nets $block]
}

# the trunk routed again alone on its upper layers where the router moved it, as in the trunk stage
set trunk_after [lmap net $trunk { list [[$net getWire] count] [[$net getWire] length] }]
if {$trunk_after ne $trunk_before} {
  puts "recover: trunk moved by the router, routed again"
  global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_trunk.rpt
  route_trunk $block $trunk $out/drc_trunk.rpt $iterations $clock_report
}
close $clock_report
check_antennas -report_file $out/antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $out/$design.odb
