source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
set eco_dir [expr {[info exists ::env(ECO_BUILD_DIR)] ? $::env(ECO_BUILD_DIR) : "$root_dir/build/${design}_eco"}]
file mkdir $eco_dir/final
set out $eco_dir/final

load_kit
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root_dir/constraints/ebcot_eco_func.sdc
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $route_min_layer-$route_max_layer

# base state of every instance but fill, for the list of touched cells
set base_state [snapshot $block]
set base_pins [net_pins $block]

# fill makes way for the new cells and returns after routing
remove_fillers

# incremental global route from the base's guides, with the base's layer adjustments
# The incremental route writes its congestion report at its end to the file named at its start; named only
# at the end, it went to a file with an unprintable name in the working directory.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

# pin spans on the north edge
# No vertical signal layer crosses an SRAM, so the pins stand in the two gaps beside the hull banks, on
# Metal4: the tier-2 link west of the banks, the truncation link east of them. Each bus runs in bit order
# from west to east, with its handshake at the east end, nearest the output stages.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_y1 [microns [$die yMax]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set north_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    lappend north_macros [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [[$inst getMaster] getName]]
  }
}
set north_macros [lsort -real -index 0 $north_macros]
set bank_spans [lmap macro $north_macros { if {[lindex $macro 2] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} { lrange $macro 0 1 } else continue }]
if {[llength $bank_spans] != 2} {
  error "expected two hull banks on the north edge, found [llength $bank_spans]"
}
set west_bank_x0 [lindex $bank_spans 0 0]
set east_bank_x1 [lindex $bank_spans end 1]
set west_gap_x0 0.0
foreach macro $north_macros {
  if {[lindex $macro 1] <= $west_bank_x0} {
    set west_gap_x0 [expr {max($west_gap_x0, [lindex $macro 1])}]
  }
}
set pin_track 0.48

proc bus_order {prefix width_of} {
  set names {}
  foreach bus $width_of {
    lassign $bus name width
    if {$width == 0} {
      lappend names $prefix$name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$prefix$name\[$bit\]"
      }
    }
  }
  return $names
}
set t2_names [bus_order t2_ {{data 32} {tag 16} {bytes 3} {last 0} {valid 0} {ready 0}}]
set tr_names [bus_order tr_ {{data 32} {last 0} {valid 0} {ready 0}}]
if {[llength [get_ports {t2_* tr_*}]] != [llength $t2_names] + [llength $tr_names]} {
  error "the tier-2 and truncation ports are not the [expr {[llength $t2_names] + [llength $tr_names]}] that the pin order names"
}

# pins centred in their gap, on Metal4 tracks; returns the pin positions
proc place_row {names gap_x0 gap_x1 pitch layer y} {
  global pin_track
  set span [expr {([llength $names] - 1) * $pitch}]
  if {$span > $gap_x1 - $gap_x0 - 2 * $pin_track} {
    error "[llength $names] pins at $pitch um do not fit the gap from $gap_x0 to $gap_x1 um"
  }
  set x [expr {round(($gap_x0 + $gap_x1 - $span) / 2 / $pin_track) * $pin_track}]
  set placed {}
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y - 0.36}]] -pin_size {0.2 0.72} -force_to_die_boundary -placed_status
    lappend placed $name $x
    set x [expr {$x + $pitch}]
  }
  return $placed
}
set pin_x [dict create]
set pin_x [dict merge $pin_x [place_row $t2_names $west_gap_x0 $west_bank_x0 [expr {3 * $pin_track}] Metal4 $die_y1]]
set pin_x [dict merge $pin_x [place_row $tr_names $east_bank_x1 $core_x1 [expr {2 * $pin_track}] Metal4 $die_y1]]
set pin_report [open $out/pins.txt w]
dict for {name x} $pin_x {
  puts $pin_report [format "%s Metal4 %.2f %.2f" $name $x $die_y1]
}
close $pin_report

# port buffers follow their pins, to the top row below each pin
set eco_nets {}
set port_buffers {}
set buffer_y [expr {$core_y1 - 2 * 3.78}]
dict for {name x} $pin_x {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  lappend eco_nets $net
  # the base's antenna diodes on the port net served its old wire; the ECO places its own
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      # the base's hold repair may put a delay cell between a port and its buffer
      set buffer $inst
    }
  }
  if {$buffer eq "" || [llength [$net getITerms]] != 1} {
    error "port $name has no port buffer of its own"
  }
  lappend port_buffers $buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend eco_nets [$iterm getNet]
    }
  }
  set master [$buffer getMaster]
  $buffer setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $buffer_y]
  $buffer setPlacementStatus PLACED
}
set eco_nets [lsort -unique $eco_nets]

# repair restricted to the moved nets
# Every other net, and every cell that is not on one of them, is held, so that repair buffers only the wires
# that now cross the block. Registers keep their size, because a register is a clock sink and the clock tree
# stays as it is.
proc hold_all {block held} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch $held
  }
  foreach net [$block getNets] {
    $net setDoNotTouch $held
  }
}
# the spares, the revision cell and their tie nets stay held after the repair, as the placement stage left them
set held_before [concat [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; set inst }] \
  [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]]
hold_all $block 1
foreach net $eco_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

# t2_ready and tr_ready reach their registers through the load enable's buffer tree and multiplexers, all of
# which may be sized or buffered
proc enable_cone {block port} {
  set cone {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
        if {[lsearch -exact $cone $inst] >= 0} continue
        lappend cone $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $cone
}
foreach port {t2_ready tr_ready} {
  foreach inst [enable_cone $block $port] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      $net setDoNotTouch 0
      foreach load [$net getITerms] {
        [$load getInst] setDoNotTouch 0
      }
    }
  }
}
set_dont_use [concat $dont_use sg13g2_buf_1 sg13g2_*df* sg13g2_dl*]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -max_passes 20 -skip_pin_swap

# legal places for new and moved cells only
legalise $block [touched_since $block $base_state]

# timing of the moved paths before routing
estimate_parasitics -placement
set eco_outputs [get_ports {t2_valid t2_last t2_bytes[*] t2_tag[*] t2_data[*] tr_valid tr_last tr_data[*]}]
set eco_inputs [get_ports {t2_ready tr_ready}]
foreach {side suffix} {max setup min hold} {
  report_checks -path_delay $side -to $eco_outputs -group_path_count 100 -endpoint_path_count 1 -format end \
    > $out/outputs_${suffix}_placed.txt
  report_checks -path_delay $side -from $eco_inputs -group_path_count 100 -endpoint_path_count 1 -format end \
    > $out/inputs_${suffix}_placed.txt
}
report_checks -path_delay max -to $eco_outputs -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
  > $out/outputs_worst_placed.txt
report_checks -path_delay max -from $eco_inputs -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
  > $out/inputs_worst_placed.txt

# nets to reroute: the moved nets, every net whose pins moved, and every net whose pins changed
set touched [touched_since $block $base_state]
set rerouted [nets_to_reroute $block $base_pins $touched]
foreach net $eco_nets {
  dict set rerouted [$net getName] $net
}
# antenna diodes on the long rerouted nets
# repair_antennas would also take the base's own nets and stops on held ones, so the ECO places its own
# diodes: before routing, one beside each gate pin of a rerouted net whose pins span more than 100 um; after
# routing, one at each pin still over the ratio (two in the trial, at 200.15 against 200), whose nets are
# then routed again.
set diodes [add_diodes $block [long_net_inputs [dict values $rerouted] 100.0] eco_antenna]
puts "antenna diodes before routing: [llength $diodes]"
global_connect
legalise $block $diodes

# old wires of the rerouted nets
unroute [dict values $rerouted]
puts "nets to reroute: [dict size $rerouted]"
global_route -end_incremental -allow_congestion

# detailed route
# ECO_ROUTE_ITERATIONS bounds the router's rounds; on a base that still has violations of its own, each round
# works on all of them, so trials set it low.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 30}]
# Only the clock port nets' wires are held, as in the hold stage. On the 1.1 base of e726394 the router
# rewired a merge leaf net beside the moved paths, and its held wire, put back, shorted a new route on
# Metal2. The trunk is routed again alone once the antenna rounds are done (below). A rewired net keeps its
# cells, which the frozen tree is about, and the clock tree check measures its delay.
set held_clocks [clock_port_nets $block]
set clock_report [open $out/clock_wires.txt w]
route_holding_clocks $block $out/drc.rpt $iterations $clock_report $held_clocks

# antennas left after routing, on every net
# The router also rewires nets that it was not asked to route: on the base of b061772 it left _053861_, a net
# that the ECO did not change, at ratio 235 against 200, which a check of the rerouted nets alone missed. A
# diode goes at each pin over the ratio and its net is routed again, for up to three rounds. Repair is over,
# so the hold on the base's cells and nets is released first: a diode may join any net.
hold_all $block 0
foreach object $held_before {
  $object setDoNotTouch 1
}
set all_nets [dict create]
foreach net [$block getNets] {
  dict set all_nets [$net getName] $net
}
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $out/antenna_$round.rpt
  set violating [violating_pins $block $out/antenna_$round.rpt $all_nets]
  puts "antenna round $round: [llength $violating] pins over the ratio"
  if {![llength $violating]} break
  global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_antenna_$round.rpt
  set diodes [add_diodes $block $violating eco_antenna]
  global_connect
  legalise $block $diodes
  unroute [lsort -unique [lmap iterm $violating { $iterm getNet }]]
  global_route -end_incremental -allow_congestion
  route_holding_clocks $block $out/drc_antenna_$round.rpt $iterations $clock_report $held_clocks
}

# the trunk routed again alone, on the trunk stage's guides
# Held and put back, the trunk's old wire broke the Metal3 spacing rule against a new route beside the
# trunk's dummy load (base of ce275b8); left to the router, the trunk came out with partial parasitics at
# sign-off, as the repair's routes had once left it in two pieces. Routed alone with every other wire in
# place, as the trunk stage routes it, it reconnects on Metal4 and Metal5.
set trunk [lmap net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [llength [$net getBTerms]]} continue
  set net
}]
global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_trunk.rpt
unroute $trunk
global_route -end_incremental -allow_congestion
foreach net $trunk {
  set count [upper_layer_guides $block $net $trunk_vertical_layer $trunk_horizontal_layer]
  puts "trunk net [$net getName]: $count guides up to $trunk_vertical_layer and $trunk_horizontal_layer"
}
route_holding_clocks $block $out/drc_trunk.rpt $iterations $clock_report $held_clocks
trunk_wires $block $trunk $out/trunk_wires.txt

check_antennas -report_file $out/antenna.rpt

close $clock_report

# fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# list of touched cells
set touched_file [open $out/touched_cells.tsv w]
puts $touched_file "instance\tmaster_before\tmaster_after\tkind"
set now [snapshot $block]
dict for {name state} $now {
  lassign $state master x y orient
  if {![dict exists $base_state $name]} {
    puts $touched_file "$name\t-\t$master\tadded"
    continue
  }
  lassign [dict get $base_state $name] base_master base_x base_y base_orient
  if {$master ne $base_master} {
    puts $touched_file "$name\t$base_master\t$master\tresized"
  }
  if {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
    puts $touched_file "$name\t$base_master\t$master\tmoved"
  }
}
dict for {name state} $base_state {
  if {![dict exists $now $name]} {
    puts $touched_file "$name\t[lindex $state 0]\t-\tremoved"
  }
}
close $touched_file

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $out/$design.v

# moved paths on the extracted wires, written after the database because extraction drops the router's patches
source $flow_dir/extract.tcl
extract_corners $out/$design
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $out/${design}_$corner.spef
}
foreach {side suffix corner} {max setup slow min hold fast} {
  report_checks -path_delay $side -scenes $corner -to $eco_outputs -group_path_count 100 -endpoint_path_count 1 -format end \
    > $out/outputs_${suffix}.txt
  report_checks -path_delay $side -scenes $corner -from $eco_inputs -group_path_count 100 -endpoint_path_count 1 -format end \
    > $out/inputs_${suffix}.txt
}
report_checks -path_delay max -scenes slow -to $eco_outputs -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $out/outputs_worst.txt
report_checks -path_delay max -scenes slow -from $eco_inputs -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $out/inputs_worst.txt
