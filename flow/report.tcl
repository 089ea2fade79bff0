source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
set out [stage_dir $stage]
set failures {}

load_kit
read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]

# constraints that match nothing
# The object queries fail on an empty match while the constraints are read, so every name in them is checked.
set queries {get_cells get_pins get_ports get_nets get_clocks}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [format {
    set found [::checked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
foreach sdc [list $sdc_func] {
  if {[catch {read_sdc $sdc} message]} {
    lappend failures "constraints: [file tail $sdc]: $message"
  }
}
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
source $platform_dir/setRC.tcl

# parasitics by stage: placement estimate, global routes with the scaled layer capacitance, or extraction of
# the routed wires
switch $stage {
  place -
  cts {
    estimate_parasitics -placement
    set parasitics placement
  }
  grt {
    source $flow_dir/wire_rc.tcl
    estimate_parasitics -global_routing
    set parasitics "global_routing capacitance_x$capacitance_scale, times [join $corner_capacitance { x}] by corner"
  }
  default {
    source $flow_dir/extract.tcl
    extract_corners $out/$design
    foreach corner [dict keys $corner_libs] {
      read_spef -corner $corner $out/${design}_$corner.spef
    }
    set parasitics "extracted, capacitance [join $corner_capacitance { x}] by corner"
  }
}

# unconstrained endpoints, unclocked registers, missing port delays, loops
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $out/check_setup.txt
set check_file [open $out/check_setup.txt]
set check_text [string trim [read $check_file]]
close $check_file
if {$check_text ne ""} {
  lappend failures "check_setup: [lindex [split $check_text "\n"] 0] (see check_setup.txt)"
}

# macros: inside the core, on the manufacturing grid, R0 or MX, fixed, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and each net a connected grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 5} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.txt} message]} {
    lappend failures "grid $net: $message"
  }
}

# legal placement of the cells
if {[catch {check_placement -verbose -report_file_name $out/check_placement.txt} message]} {
  lappend failures "placement: $message"
}

# timing: setup at the slow corner, hold at the fast corner
report_checks -scenes slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $out/setup_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -digits 3 > $out/hold_fast.txt
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $out/setup_slow_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# finding R6 of the design review: slow-corner paths from the read ports of the hull banks (single port) and
# the merge FIFO (two port), the worst through each macro
close [open $out/sram_reads.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}} continue
  set pins [get_pins -quiet "[$inst getName]/*_DOUT*"]
  if {[llength $pins] == 0} {
    lappend failures "no read pins found on [$inst getName]"
    continue
  }
  set handle [open $out/sram_reads.txt a]
  puts $handle "read port of [$inst getName] ($master)"
  close $handle
  report_checks -scenes slow -path_delay max -through $pins -format full_clock_expanded -fields {slew capacitance} \
    -digits 3 >> $out/sram_reads.txt
}

# worst setup endpoints at the slow corner, with the unit of each endpoint
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+(\\?\[\d+\\?\])?)\.} $name -> unit]} {
    return [string map {\\ {}} $unit]
  }
  return top
}
set worst [open $out/worst_paths.txt w]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $worst [format "%8.3f %-12s %s -> %s" [get_property $path_end slack] [unit_of $end] $start $end]
}
close $worst

set metrics [open $out/metrics.txt w]
puts $metrics "parasitics $parasitics"
set setup_slow [sta::worst_slack_cmd max]
puts $metrics [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $metrics [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $metrics [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $metrics [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $metrics "max_slew_violations [sta::max_slew_violation_count]"
puts $metrics "max_capacitance_violations [sta::max_capacitance_violation_count]"
# fill cells are counted apart
set cell_area 0.0
set cell_count 0
set fill_count 0
set spare_area 0.0

# spares: the islands, their clock gates and the clock buffers behind those gates, which clock only spares
set spare_tree [dict create]
set nets {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_clock_gate_\d+$} [$inst getName]]} {
    lappend nets [[$inst findITerm GCLK] getNet]
  }
}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    dict set spare_tree [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match sg13g2_fill_* [$master getName]]} {
    incr fill_count
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^spare_(\d+_\d+_|clock_gate_)} [$inst getName]] || [dict exists $spare_tree [$inst getName]]} {
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $metrics [format "cells %d" $cell_count]
puts $metrics [format "fill_cells %d" $fill_count]
puts $metrics [format "cell_area_um2 %.0f" $cell_area]
puts $metrics [format "spare_area_um2 %.0f" $spare_area]
puts $metrics [format "cell_area_without_spares_um2 %.0f" [expr {$cell_area - $spare_area}]]
puts $metrics [format "core_area_um2 %.0f" $core_area]
puts $metrics [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# mean clk_core arrival at the port registers, late at the slow corner and early at the fast corner, without
# the constraints' derates, as the clock that the chip balances to (sign-off's clock_latency_ns is the
# figure of record); last here, since the derates are taken off
if {$stage ne "place"} {
  source $flow_dir/clock_gates.tcl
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
    lappend failures "no port register clocked by clk_core"
  } else {
    puts $metrics [format "port_register_clock_ns slow %.3f fast %.3f (%d registers)" \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [llength $late]]
  }
}

# the trunk stage's trim of that arrival
if {$stage in {trunk final}} {
  set trim_file $build_dir/trunk/trim.txt
  set trim [dict create]
  if {[file exists $trim_file]} {
    set handle [open $trim_file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(offset_before_ps|loads|offset_after_ps) (.+)$} $line -> key value]} {
        dict set trim $key $value
      }
    }
    close $handle
  }
  if {[dict size $trim] != 3} {
    lappend failures "no trunk trim in $trim_file"
  } else {
    dict for {key value} $trim {
      puts $metrics "trunk_$key $value"
    }
  }
}
close $metrics

set summary [open $out/checks.txt w]
foreach failure $failures {
  puts $summary "FAIL $failure"
  puts "FAIL $failure"
}
close $summary
if {[llength $failures]} {
  exit 1
}
