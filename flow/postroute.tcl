source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
set out [stage_dir postroute]

load_kit
read_db $build_dir/route/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use [concat $dont_use sg13g2_buf_1]
set_routing_layers -signal $route_min_layer-$route_max_layer

# layer capacitance scaled to the extraction of the routed wires
# On the clean route of 36a2987 the extraction gave 2,884 pF of wire at the slow corner and 2,266 pF at the
# fast corner for 12.63 m of wire, which the layer values price at 2,054 pF; the global route of the same
# placement was 14.37 m long. Global-route parasitics therefore take 2884 / 2054 / 1.138 = 1.234 times the
# layer capacitance at the slow corner and 0.970 times at the fast corner (Beverley-EBCOT plan, Post-route
# repair).
set capacitance_scale [dict create slow 1.234 fast 0.970]
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set scaled 0
foreach {-> layer resistance capacitance} [regexp -all -inline {set_layer_rc -layer (Metal\d) -resistance (\S+) -capacitance (\S+)} $rc_text] {
  dict for {corner scale} $capacitance_scale {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
  incr scaled
}
if {$scaled != 5} {
  error "found $scaled of the 5 signal layers' RC in the platform's setRC.tcl"
}

set base_state [snapshot $block]
set base_pins [net_pins $block]
remove_fillers

# scan chains in location order
# The placement stage's serpentine sorts by position along the band last, so each chain ran up and down the
# height of its strip between neighbours in x: on the route of 36a2987 the median hop was 328 um, 11,399 of
# 13,909 hops were longer than 100 um, and 1,571 of the 1,600 pins over the capacitance limit drove such a hop
# beside their functional loads, routed up to 5.2 mm around the SRAMs. Each chain keeps its flops, its first
# and its last; the flops between them take the serpentine order of 30 um bands, and buffers that served only
# the old hops go, with the antenna diodes of every rewired net.
proc serpentine_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([microns $y] / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
proc is_chain_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}
proc scan_successors {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $iterm
    } elseif {[is_chain_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  return $loads
}
proc hop_lengths {chains} {
  set lengths {}
  foreach chain $chains {
    set previous ""
    foreach flop $chain {
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$flop getLocation] x1 y1
        lappend lengths [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      }
      set previous $flop
    }
  }
  return [lsort -real $lengths]
}
proc hop_summary {lengths} {
  set long 0
  foreach length $lengths {
    if {$length > 100.0} {
      incr long
    }
  }
  set count [llength $lengths]
  format "hops %d, median %.1f um, longest %.1f um, over 100 um %d, total %.0f um" $count \
    [lindex $lengths [expr {$count / 2}]] [lindex $lengths end] $long [tcl::mathop::+ {*}$lengths]
}

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {[llength [set loads [scan_successors $net]]]} {
    if {[llength $loads] != 1} {
      error "scan chain $index forks after [llength $chain] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $chain
}
if {[llength $chains] != 9} {
  error "traced [llength $chains] scan chains, expected 9"
}
set hop_report [open $out/scan_hops.txt w]
puts $hop_report "before: [hop_summary [hop_lengths $chains]]"

set rewired [dict create]
set ordered {}
foreach chain $chains {
  set order [concat [lrange $chain 0 0] [serpentine_order [lrange $chain 1 end-1] 30.0] [lrange $chain end end]]
  foreach flop [lrange $chain 1 end] {
    set scd [$flop findITerm SCD]
    dict set rewired [[$scd getNet] getName] [$scd getNet]
    $scd disconnect
  }
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set net [[$previous findITerm Q] getNet]
    [$flop findITerm SCD] connect $net
    dict set rewired [$net getName] $net
    set previous $flop
  }
  lappend ordered $order
}
puts $hop_report "after: [hop_summary [hop_lengths $ordered]]"

# buffers left without loads, back along the old hops
set removed_buffers 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $rewired] {
    set net [dict get $rewired $name]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![is_chain_buffer $driver]} continue
    set input [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $driver
    dict unset rewired $name
    odb::dbNet_destroy $net
    dict set rewired [$input getName] $input
    incr removed_buffers
    set changed 1
  }
}
set removed_diodes 0
foreach net [dict values $rewired] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      odb::dbInst_destroy [$iterm getInst]
      incr removed_diodes
    }
  }
}
puts $hop_report "nets rewired [dict size $rewired], buffers removed $removed_buffers, antenna diodes removed $removed_diodes"
close $hop_report
puts "scan chains reordered: [dict size $rewired] nets rewired, $removed_buffers buffers and $removed_diodes diodes removed"

# global route of the whole design, for parasitics that follow the wires' detours
# The global router takes the stored guides of a routed database as its routes, and a net whose pins changed
# then misses a pin, so the guides go and every wire is set aside meanwhile; the wires come back, unless their
# net changed, before the detailed route.
set routed_wires [wires_aside $block]
foreach net [$block getNets] {
  $net clearGuides
}
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $out/before.txt
report_worst_slack -min >> $out/before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.txt

# electrical repair, then setup and hold, each followed by legal places for the changed cells and their routes
# Registers keep their size, since each is a clock sink of the built tree. Hold is repaired again on the
# extracted wires by the next stage: at 0.3 ns margin here, 24,791 endpoints fell under it and the repair
# ran for over 15 minutes without a pass.
set_dont_use [concat $dont_use sg13g2_buf_1 sg13g2_*df*]
global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_design.rpt
repair_design -slew_margin 20 -cap_margin 20
legalise $block [touched_since $block $base_state]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_incremental.rpt
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
legalise $block [touched_since $block $base_state]

set touched [touched_since $block $base_state]
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max > $out/repaired.txt
report_worst_slack -min >> $out/repaired.txt
report_tns >> $out/repaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_repaired.txt
puts "cells touched: [llength $touched]"

# detailed route of the changed nets
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 30}]
set rerouted [nets_to_reroute $block $base_pins [touched_since $block $base_state]]
puts "wires restored: [wires_back $block $routed_wires $rerouted] of [dict size $routed_wires]"
set clock_report [open $out/clock_wires.txt w]
route_holding_clocks $block $out/drc.rpt $iterations $clock_report [clock_port_nets $block]

# antennas on the rerouted nets: a diode beside each pin over the ratio, and its net routed again, up to
# three rounds
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $out/antenna_$round.rpt
  set violating [violating_pins $block $out/antenna_$round.rpt $rerouted]
  puts "antenna round $round: [llength $violating] pins over the ratio on rerouted nets"
  if {![llength $violating]} break
  global_route -start_incremental -allow_congestion -congestion_report_file $out/congestion_antenna_$round.rpt
  set diodes [add_diodes $block $violating repair_antenna]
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

# touched cells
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
