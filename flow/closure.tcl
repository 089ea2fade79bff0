source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
source $flow_dir/extract.tcl
set out [stage_dir closure]
set step [expr {[info exists ::env(CLOSURE_STEP)] ? $::env(CLOSURE_STEP) : "repair"}]

# The last setup paths, mended by ECO on the routed database after the trunk stage, timed on its extraction
# The repair on extracted wires (flow/hold.tcl) stops where the resizer cannot buffer a weak driver: on the
# development build of 5816583 it left two endpoints of coder 1's packer at +0.22 ns against its 0.30 ns
# margin, each path through two sg13g2_a221oi_1 that drove 44 and 48 fF with 0.92 and 0.99 ns slews
# ("RSZ-0075 makeBufferedNet failed"), and sign-off read +0.170 ns against the goal of +0.20 ns. This stage
# takes every endpoint under the margin at the slow corner on the extraction of the trunk stage's database,
# and on the worst path of each mends every stage whose output slew exceeds closure_slew: one drive
# strength up where the library has it, else a buffer right at the driver that takes over all its loads, so
# that the weak cell drives one short wire and the buffer drives the long one. Only those nets are routed
# again; every other wire stays, and every clock net is held, the trunk's too, which the route of the hold
# stage's repair had broken (flow/trunk.tcl). The hold stage's database is not used: the trunk on it is open,
# and the router stops on that net (DRT-0206).
set closure_margin 0.30
set closure_slew 0.35
set closure_buffer sg13g2_buf_4

load_kit
read_db $build_dir/trunk/$design.odb
set block [ord::get_db_block]
# extraction rewrites the routed wires, so it runs in a session of its own, as in the hold stage
if {$step eq "extract"} {
  extract_corners $out/trunk
  exit
}
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $route_min_layer-$route_max_layer
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $out/trunk_$corner.spef
}
source $platform_dir/setRC.tcl

report_worst_slack -max -digits 3 > $out/before.txt
report_worst_slack -min -digits 3 >> $out/before.txt
report_tns -digits 3 >> $out/before.txt

# next drive strength of the same function, or "" where the library has none or the flow bars it
proc stronger_master {name} {
  global dont_use
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> function size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {$candidate in $dont_use || ![regexp "^${function}_(\[0-9\]+)\$" $candidate -> other]} continue
      if {$other > $size && ($best eq "" || $other < [lindex $best 1])} {
        set best [list $candidate $other]
      }
    }
  }
  return [lindex $best 0]
}

# the weak stages of the worst path of each endpoint under the margin
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $closure_margin]
set weak [dict create]
set record [open $out/paths.txt w]
foreach end $ends {
  set pins [[$end path] pins]
  puts $record "[get_full_name [lindex $pins 0]] slack [sta::format_time [$end slack] 3]"
  # pins run from the endpoint back to the clock source; the data path ends at the launching register
  foreach pin $pins {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set inst_name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} break
    set slew [get_property $pin slew_max]
    if {$slew > $closure_slew} {
      dict set weak $inst_name [list [get_full_name $pin] $slew]
      puts $record [format "  %s (%s) slew %.3f" [get_full_name $pin] [$master getName] $slew]
    }
  }
}
close $record
puts "closure: [llength $ends] endpoints under $closure_margin ns, [dict size $weak] weak stages"

set base_state [snapshot $block]
set base_pins [net_pins $block]
remove_fillers
global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

set changes [open $out/changes.tsv w]
puts $changes "instance\tchange\tslew_ns"
set buffer_master [[ord::get_db] findMaster $closure_buffer]
set count 0
dict for {inst_name entry} $weak {
  lassign $entry pin_name slew
  set inst [$block findInst $inst_name]
  set stronger [stronger_master [[$inst getMaster] getName]]
  if {$stronger ne ""} {
    puts $changes [format "%s\t%s to %s\t%.3f" $inst_name [[$inst getMaster] getName] $stronger $slew]
    replace_cell $inst_name $stronger
    continue
  }
  set output [$inst findITerm [lindex [split $pin_name /] end]]
  set net [$output getNet]
  set name closure_buffer_$count
  incr count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set driven [odb::dbNet_create $block ${name}_net]
  foreach load [$net getITerms] {
    if {$load ne $output && [$load isInputSignal]} {
      $load disconnect
      $load connect $driven
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  set box [$output getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts $changes [format "%s\tbuffered by %s\t%.3f" $inst_name $name $slew]
}
close $changes
macro_pin_diodes $block closure_macro_antenna
global_connect
set touched [touched_since $block $base_state]
legalise $block $touched
# the changed nets carry no extraction until they are routed: the resizer's estimate for their wires
report_worst_slack -max -digits 3 > $out/changed.txt
report_worst_slack -min -digits 3 >> $out/changed.txt
if {[info exists ::env(CLOSURE_TRIAL)]} {
  # a trial ends here, with the edits timed on estimated wires, and writes no database
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {cap slew} -digits 3 > $out/trial_paths.txt
  exit
}

# detailed route of the changed nets, every clock net held
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set rerouted [nets_to_reroute $block $base_pins $touched]
puts "closure: cells touched: [llength $touched], nets to reroute: [dict size $rerouted]"
unroute [dict values $rerouted]
global_route -end_incremental -allow_congestion
set clock_report [open $out/clock_wires.txt w]
route_holding_clocks $block $out/drc.rpt $iterations $clock_report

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
  set diodes [add_diodes $block $violating closure_antenna]
  global_connect
  legalise $block $diodes
  unroute [lsort -unique [lmap iterm $violating { $iterm getNet }]]
  global_route -end_incremental -allow_congestion
  route_holding_clocks $block $out/drc_antenna_$round.rpt $iterations $clock_report
}
close $clock_report
check_antennas -report_file $out/antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $out/$design.odb
