source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
source $flow_dir/extract.tcl
set out [stage_dir hold]
set step [expr {[info exists ::env(HOLD_STEP)] ? $::env(HOLD_STEP) : "repair"}]

load_kit
read_db [expr {$step eq "check" ? "$out/$design.odb" : "$build_dir/route/$design.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $route_min_layer-$route_max_layer

# repair on the extracted wires of the route
# Global-route parasitics missed hold by up to 0.22 ns at sign-off on the route of 36a2987, while a margin
# that covered it put 24,791 endpoints under repair. Extraction rewrites the routed wires, so it runs in a
# session of its own (HOLD_STEP=extract) and this session reads its SPEF (Beverley-EBCOT plan, Repair on
# extracted wires).
if {$step eq "extract"} {
  extract_corners $out/route
} elseif {$step eq "check"} {
  # the repaired database, extracted again once its changed nets are routed
  extract_corners $out/check
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $out/check_$corner.spef
  }
  report_worst_slack -max -digits 3 > $out/check.txt
  report_worst_slack -min -digits 3 >> $out/check.txt
  report_tns -digits 3 >> $out/check.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/check.txt
} else {
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $out/route_$corner.spef
  }
  report_worst_slack -max > $out/before.txt
  report_worst_slack -min >> $out/before.txt
  report_tns >> $out/before.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.txt

  set base_state [snapshot $block]
  set base_pins [net_pins $block]
  remove_fillers

  # The global router takes the guides stored by the repair stage as its routes and routes the changed nets
  # again at the end; the other nets keep their wires, which are never set aside here.
  global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

  # Nets that repair adds or changes have no parasitics until they are routed, which leaves their delay
  # short: hold repair stays on the safe side, slew and setup repair a little optimistic on those nets.
  # Registers keep their size, since each is a clock sink of the built tree.
  # The platform's layer values give the resizer its wire resistance and capacitance for new wires; the
  # routed nets keep the extracted values.
  source $platform_dir/setRC.tcl
  set_dont_use [concat $dont_use sg13g2_buf_1 sg13g2_*df*]
  # The block keeps 0.20 ns of setup at sign-off. The nets that repair changes are routed only afterwards,
  # which took 0.10 ns from the worst slack in a trial (0.208 ns repaired, 0.104 ns once extracted again),
  # so repair keeps 0.30 ns on this extraction.
  set setup_margin 0.30
  repair_design -slew_margin 10 -cap_margin 10
  size_up_slew_drivers $block $out/slew 3
  puts "SRAM outputs buffered: [llength [buffer_macro_outputs $block 0.051]]"
  repair_timing -setup -setup_margin $setup_margin -max_passes 50

  # hold, keeping the setup margin
  repair_timing -hold -hold_margin 0.1 -setup_margin $setup_margin -max_buffer_percent 2
  macro_pin_diodes $block hold_macro_antenna
  global_connect
  legalise $block [touched_since $block $base_state]
  report_worst_slack -max > $out/repaired.txt
  report_worst_slack -min >> $out/repaired.txt
  report_tns >> $out/repaired.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_repaired.txt

  # detailed route of the changed nets
  set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
  set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
  set rerouted [nets_to_reroute $block $base_pins [touched_since $block $base_state]]
  puts "cells touched: [llength [touched_since $block $base_state]], nets to reroute: [dict size $rerouted]"
  unroute [dict values $rerouted]
  global_route -end_incremental -allow_congestion
  set clock_report [open $out/clock_wires.txt w]
  route_holding_clocks $block $out/drc.rpt $iterations $clock_report [clock_port_nets $block]

  # antennas on every net: the route stage leaves its own nets clean, so what is over the ratio is a net
  # rerouted here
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
    set diodes [add_diodes $block $violating hold_antenna]
    global_connect
    legalise $block $diodes
    unroute [lsort -unique [lmap iterm $violating { $iterm getNet }]]
    global_route -end_incremental -allow_congestion
    route_holding_clocks $block $out/drc_antenna_$round.rpt $iterations $clock_report [clock_port_nets $block]
  }
  close $clock_report
  check_antennas -report_file $out/antenna.rpt

  # fill and supplies
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect

  # added and resized cells
  set added [open $out/touched_cells.tsv w]
  puts $added "instance\tmaster"
  foreach inst [touched_since $block $base_state] {
    puts $added "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $added

  write_db $out/$design.odb
}
