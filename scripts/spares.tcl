source [file join [file dirname [info script]] .. flow setup.tcl]
set odb [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : "$build_dir/final/$design.odb"}]
set other_area_limit 1680000.0
set failures {}
# A revision that uses spares renames each used one after its new function, so its island lacks that kind.
set spares_used [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED)}]

if {![file exists $odb]} {
  puts "FAIL spares no database $odb"
  exit 1
}
load_kit
read_db $odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tied_high {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_tiehi"}
}

# spares by island and kind, and the area of the other standard cells
set expected [dict create]
foreach {kind master count} $spare_cells {
  dict set expected $kind [list $master $count]
}
set islands [dict create]
set kinds [dict create]
set spare_gates {}
set spare_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^spare_clock_gate_\d+(_tie_high)?$} [$inst getName] -> tie]} {
    set spare_area [expr {$spare_area + $area}]
    if {$tie eq ""} {
      lappend spare_gates $inst
    }
    continue
  }
  if {![regexp {^(spare_\d+_\d+)_(.+)_(\d+)$} [$inst getName] -> island kind]} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict lappend islands $island $inst
  dict incr kinds $kind
}
# The buffers that the tree builder puts behind the spare clock gates clock only spare flops, so they count
# with the spares.
set tree_buffers {}
set nets [lmap gate $spare_gates { [$gate findITerm GCLK] getNet }]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    lappend tree_buffers $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst $tree_buffers {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set spare_area [expr {$spare_area + $area}]
  set other_area [expr {$other_area - $area}]
}

set spare_count [tcl::mathop::+ 0 {*}[dict values $kinds]]
puts "spares: $spare_count cells in [dict size $islands] islands, [llength $spare_gates] clock gates with\
  [llength $tree_buffers] clock buffers behind them"
dict for {kind count} $kinds {
  puts [format "  %-8s %5d" $kind $count]
}
puts [format "spare area %.0f um2 (limit %.0f), other standard cells %.0f um2 (limit %.0f)" \
  $spare_area $spare_area_limit $other_area $other_area_limit]
if {$spare_count == 0} {
  lappend failures "no spare cells in $odb"
}
if {$spare_area > $spare_area_limit} {
  lappend failures [format "spare cells take %.0f um2, over %.0f" $spare_area $spare_area_limit]
}
if {$other_area > $other_area_limit} {
  lappend failures [format "standard cells other than spares take %.0f um2, over %.0f" $other_area $other_area_limit]
}

# contents of each island, held gates and tied inputs
set spare_flops {}
set used_spares {}
set island_centres [dict create]
dict for {island insts} $islands {
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    regexp {^spare_\d+_\d+_(.+)_\d+$} [$inst getName] -> kind
    dict incr found $kind
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set master [[$inst getMaster] getName]
    if {$kind eq "flop"} {
      if {![string match sg13g2_sdf* $master]} {
        lappend failures "[$inst getName] is $master, not a scan flop"
      }
      lappend spare_flops $inst
      set tied {D sg13g2_tielo RESET_B sg13g2_tiehi}
    } else {
      if {[dict exists $expected $kind] && $master ne [lindex [dict get $expected $kind] 0]} {
        lappend failures "[$inst getName] is $master, not [lindex [dict get $expected $kind] 0]"
      }
      # a revision's used gate or diode has an input on a signal net and is released from dont_touch
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [[$driver getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
          set used 1
        }
      }
      if {$used && $spares_used} {
        lappend used_spares [$inst getName]
        continue
      }
      if {![$inst isDoNotTouch]} {
        lappend failures "[$inst getName] is not dont_touch"
      }
      set tied {}
      if {$kind ni {diode tie_low tie_high}} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend tied [[$iterm getMTerm] getName] {sg13g2_tielo sg13g2_tiehi}
          }
        }
      }
    }
    foreach {pin masters} $tied {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || [[$driver getMaster] getName] ni $masters} {
        lappend failures "[$inst getName]/$pin is not tied to [join $masters { or }]"
      }
    }
  }
  dict set island_centres $island [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  set missing {}
  dict for {kind entry} $expected {
    set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$count < [lindex $entry 1]} {
      lappend missing "$kind ($count of [lindex $entry 1])"
    }
  }
  foreach kind {tie_low tie_high} {
    if {![dict exists $found $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing] && $spares_used} {
    puts "note: island $island has used [join $missing {, }]"
  } elseif {[llength $missing]} {
    lappend failures "island $island lacks [join $missing {, }]"
  }
}

if {$spares_used} {
  puts "used spares: [llength $used_spares] gates and diodes ([join $used_spares {, }])"
}

# clock gates of the spare flops
foreach gate $spare_gates {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend failures "[$gate getName] is [[$gate getMaster] getName], not sg13g2_slgcp_1"
  } elseif {![tied_high [$gate findITerm GATE]]} {
    lappend failures "[$gate getName]/GATE is not tied to sg13g2_tiehi"
  }
}

# clock of every flop as the timer sees it
set flop_clock [dict create]
foreach clock [all_clocks] {
  foreach inst [all_registers -clock $clock -cells] {
    dict lappend flop_clock [sta::sta_to_db_inst $inst] [get_full_name $clock]
  }
}

# the port at the root of a clock pin's tree, through buffers and clock gates tied on, or nothing behind
# any other gate
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && [tied_high [$driver findITerm GATE]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop or port ahead of a net on a chain, through the buffers and delay cells of repair
proc chain_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return [list flop $driver]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# chains, each traced from its scan_out port back to a scan_in port
set chain_of [dict create]
set chain_clocks [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set members {}
  lassign [chain_source [$bterm getNet]] type source
  while {$type eq "flop"} {
    lappend members $source
    lassign [chain_source [[$source findITerm SCD] getNet]] type source
  }
  if {$type ne "port" || ![string match scan_in* $source]} {
    lappend failures "[$bterm getName] does not lead back to a scan_in port"
    continue
  }
  set chain $source
  set clocks {}
  foreach inst $members {
    dict set chain_of $inst $chain
    if {[dict exists $flop_clock $inst]} {
      lappend clocks {*}[dict get $flop_clock $inst]
    }
  }
  dict set chain_clocks $chain [lsort -unique $clocks]
  dict set chain_length $chain [llength $members]
  puts "chain $chain: [llength $members] flops on [join [lsort -unique $clocks] { and }]"
}

# spare flops: clock, arrival against the other sinks of that clock, and chain
unset_timing_derate
set clock_range [dict create]
foreach clock [lsort -unique [concat {*}[dict values $flop_clock]]] {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    dict set clock_range $clock [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
puts "spare flops: clock, arrival at the slow corner without derates against the clock's sinks, chain"
foreach inst $spare_flops {
  set name [$inst getName]
  set clocks [expr {[dict exists $flop_clock $inst] ? [dict get $flop_clock $inst] : {}}]
  set root [clock_root [$inst findITerm CLK]]
  if {[llength $clocks] != 1 || $root ne [lindex $clocks 0]} {
    lappend failures "$name is clocked by {$clocks} from {$root}, not by a free-running clock"
  }
  set clock [lindex $clocks 0]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set chain [expr {[dict exists $chain_of $inst] ? [dict get $chain_of $inst] : ""}]
  if {$chain eq ""} {
    lappend failures "$name is on no scan chain"
  } elseif {[dict get $chain_clocks $chain] ne [list $clock]} {
    lappend failures "$name on $clock is on $chain, whose flops are clocked by {[dict get $chain_clocks $chain]}"
  }
  set range [expr {[dict exists $clock_range $clock] ? [format "%.3f to %.3f" {*}[dict get $clock_range $clock]] : "none"}]
  puts [format "  %-32s %-8s %6.3f ns (sinks %s ns) %s of %s" $name $clock $arrival $range $chain \
    [expr {$chain eq "" ? 0 : [dict get $chain_length $chain]}]]
}

# distance from every flip-flop of the design to its nearest island
set farthest 0.0
set farthest_flop ""
set farthest_island ""
set flop_count 0
foreach inst [all_registers -edge_triggered -cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock] || [string match spare_* [$db_inst getName]]} continue
  incr flop_count
  lassign [centre $db_inst] x y
  set best Inf
  set best_island ""
  dict for {island point} $island_centres {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
      set best_island $island
    }
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_flop [$db_inst getName]
    set farthest_island $best_island
  }
}
if {![dict size $island_centres]} {
  lappend failures "no island within reach of the $flop_count flops"
} else {
  puts [format "farthest of %d flops from an island: %s, %.1f um from %s (limit %.0f um)" \
    $flop_count $farthest_flop $farthest $farthest_island $spare_reach]
}
if {[dict size $island_centres] && $farthest > $spare_reach} {
  lappend failures [format "%s is %.1f um from the nearest island, over %.0f" $farthest_flop $farthest $spare_reach]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS spares %d cells in %d islands, %.0f um2, farthest flop %.1f um" \
  $spare_count [dict size $islands] $spare_area $farthest]
