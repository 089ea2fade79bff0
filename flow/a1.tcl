source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
source $flow_dir/extract.tcl
source $flow_dir/a1_route.tcl
set a1_dir [expr {[info exists ::env(A1_BUILD_DIR)] ? $::env(A1_BUILD_DIR) : "$root_dir/build/${design}_a1"}]
set base_odb [expr {[info exists ::env(A1_BASE_ODB)] ? $::env(A1_BASE_ODB) : "$root_dir/build/${design}_eco/final/$design.odb"}]
set patch_file [expr {[info exists ::env(A1_PATCH)] ? $::env(A1_PATCH) : "$flow_dir/a1_patch.tcl"}]
file mkdir $a1_dir/final
set out $a1_dir/final

load_kit
read_db $base_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root_dir/constraints/ebcot_eco_func.sdc
source $platform_dir/setRC.tcl

# state of the base
set base_cells [cell_state $block]
set base_wires [wire_state $block]
set base_frozen [frozen_shapes $block]

source $patch_file
foreach list {a1_registers a1_gates a1_moves a1_taps} {
  if {![info exists $list]} {
    set $list {}
  }
}

# spare cells by kind
# Spares are named spare_<column>_<row>_<kind>_<n>. A spare is free while its inputs (a flop's D) hang on
# tie cells; renaming a used flop to its register's name takes it out of the pool.
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [net_driver $net]
  return [expr {$driver ne "" && ![string match *dbBTerm* $driver] && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

# clock port of a flop's clock pin, through buffers, inverters and clock gates tied on; empty behind any
# other clock gate
proc clock_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set enable [[$inst findITerm GATE] getNet]
      set enable_driver [expr {$enable eq "NULL" ? "" : [net_driver $enable]}]
      if {$enable_driver eq "" || [string match *dbBTerm* $enable_driver] || [[[$enable_driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
        return ""
      }
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs [lmap input [$inst getITerms] { if {[$input isInputSignal]} { set input } else continue }]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_(.+)_(\d+)$} [$inst getName] -> column row kind number]} continue
  set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set free 1
  if {$kind eq "flop"} {
    set free [tie_driven [$inst findITerm D]]
  } else {
    foreach iterm $inputs {
      if {![tie_driven $iterm]} {
        set free 0
      }
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
puts "free spares: [join [lmap {kind insts} $spares { string cat "$kind [llength $insts]" }] {, }]"

# patch elements and their anchors
# An element's anchor is the mean place of the drivers and loads it meets on A0 nets, or else of the patch
# elements it meets. Reset nets are left out, since a reset tree has a leaf near every spare.
set elements [dict create]
foreach register $a1_registers {
  lassign $register name clock d_source reset
  dict set elements $name [dict create kind flop clock $clock pins [list D $d_source] reset $reset]
}
foreach gate $a1_gates {
  lassign $gate name kind pins
  dict set elements $name [dict create kind $kind pins $pins]
}

proc source_net {block source} {
  if {[string first / $source] >= 0} {
    return [[find_iterm $block $source] getNet]
  }
  return [find_net $block $source]
}

proc net_place {net} {
  set driver [net_driver $net]
  if {$driver ne "" && ![string match *dbBTerm* $driver]} {
    return [pin_center $driver]
  }
  return ""
}

set anchors [dict create]
for {set round 0} {$round < 8} {incr round} {
  dict for {name element} $elements {
    set points {}
    foreach {pin source} [dict get $element pins] {
      if {[dict exists $elements $source]} {
        if {[dict exists $anchors $source]} {
          lappend points [dict get $anchors $source]
        }
      } elseif {[string first / $source] >= 0} {
        lappend points [pin_center [find_iterm $block $source]]
      } else {
        set net [source_net $block $source]
        if {$net eq "NULL"} {
          error "source $source of $name is neither a patch element nor an A0 net or pin"
        }
        if {[set place [net_place $net]] ne ""} {
          lappend points $place
        }
      }
    }
    dict for {other other_element} $elements {
      if {$other in [dict get $other_element pins] && [dict exists $anchors $other]} {
        lappend points [dict get $anchors $other]
      }
    }
    foreach move $a1_moves {
      if {[lindex $move 1] eq $name} {
        foreach iterm [[source_net $block [lindex $move 0]] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend points [pin_center $iterm]
          }
        }
      }
    }
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
      dict set anchors $name [list $x $y]
    }
  }
}

# spares chosen: flops first, then gates, each the nearest free spare of its kind (and clock) to its anchor
set chosen [dict create]
set order [concat [lmap r $a1_registers { lindex $r 0 }] [lmap g $a1_gates { lindex $g 0 }]]
foreach name $order {
  set element [dict get $elements $name]
  set kind [dict get $element kind]
  if {![dict exists $anchors $name]} {
    error "patch element $name meets no placed net, so no spare can be chosen for it"
  }
  set anchor [dict get $anchors $name]
  set best ""
  set pool [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}]
  foreach inst $pool {
    if {[dict exists $chosen $inst]} continue
    if {$kind eq "flop" && [clock_port [$inst findITerm CLK]] ne [dict get $element clock]} continue
    set distance [distance_um $anchor [pin_center [lindex [$inst getITerms] 0]]]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind[expr {$kind eq "flop" ? " on [dict get $element clock]" : ""}] for $name"
  }
  dict set chosen $best $name
  dict set elements $name spare $best
  dict set elements $name spare_name [$best getName]
}

# output net of each element: a used flop keeps its Q net (its scan path), a gate's open output gets a net
set element_nets [dict create]
dict for {name element} $elements {
  set inst [dict get $element spare]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $output connect $net
  }
  dict set element_nets $name $net
}

# resolved source: a patch element's output net, or an A0 net with every net behind its buffers
proc source_nets {block elements element_nets source} {
  if {[dict exists $element_nets $source]} {
    return [list [dict get $element_nets $source]]
  }
  if {[string first / $source] >= 0} {
    set iterm [find_iterm $block $source]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block [string map {/ _} $source]]
    }
    return [list [$iterm getNet]]
  }
  set net [source_net $block $source]
  if {$net eq "NULL"} {
    error "source $source is not in the database"
  }
  set tree [list $net]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL" && $next ni $tree} {
        lappend tree $next
      }
    }
  }
  return $tree
}

# pins to connect: {pin, candidate nets, source}
set joins {}
dict for {name element} $elements {
  set inst [dict get $element spare]
  foreach {pin source} [dict get $element pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin for $name"
    }
    lappend joins [list $iterm [source_nets $block $elements $element_nets $source] $source]
  }
  if {[dict get $element kind] eq "flop" && [dict get $element reset] ne ""} {
    lappend joins [list [$inst findITerm RESET_B] [source_nets $block $elements $element_nets [dict get $element reset]] \
      [dict get $element reset]]
  }
}
foreach move $a1_moves {
  lassign $move from to pins
  set from_net [source_net $block $from]
  if {$from_net eq "NULL"} {
    error "load move from $from: no such net or pin"
  }
  if {![llength $pins]} {
    set loads [lmap iterm [$from_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  } else {
    set loads [lmap pin $pins { find_iterm $block $pin }]
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $from_net} {
      error "[pin_name $iterm] is not on [$from_net getName]"
    }
    lappend joins [list $iterm [source_nets $block $elements $element_nets $to] $to]
  }
}

# touched nets before the edit
set records [open $out/touched_nets.txt w]
puts $records "net\trole\tpins\tlayers before\ttap"
set graphs [dict create]
proc graph_of {net} {
  global graphs
  if {![dict exists $graphs $net]} {
    dict set graphs $net [net_graph $net]
  }
  return [dict get $graphs $net]
}

# stubs cut from the nets that pins leave, tie nets included
set leaving [dict create]
foreach join $joins {
  set iterm [lindex $join 0]
  if {[$iterm getNet] ne "NULL"} {
    dict lappend leaving [$iterm getNet] $iterm
  }
}
set removed_layers [dict create]
dict for {net pins} $leaving {
  set graph [graph_of $net]
  set removed [stub_shapes $net $graph $pins]
  foreach i $removed {
    set layer [lindex [dict get $graph shapes] $i 1]
    if {$layer in $a1_frozen_layers} {
      error "pins leave [$net getName] on a wire that runs over $layer, which A1 may not change"
    }
    dict incr removed_layers $layer
  }
  puts $records [format "%s\tloses pins\t%s\t%s\tcut %d shapes" [$net getName] [join [lmap pin $pins { pin_name $pin }] { }] \
    [wire_layers $graph] [llength $removed]]
  cut_shapes $net $graph $removed
  dict unset graphs $net
}

# each pin onto the candidate net whose nearest Metal1-to-Metal4 tap lies closest
set new_pins [dict create]
foreach join $joins {
  lassign $join iterm candidates source
  set place [pin_center $iterm]
  set best ""
  foreach net $candidates {
    if {[$net getWire] eq "NULL"} {
      set taps [list [net_driver $net]]
    } else {
      set taps [low_taps $net [graph_of $net]]
    }
    foreach tap $taps {
      if {$tap eq "" || [string match *dbBTerm* $tap]} continue
      set distance [distance_um $place [pin_center $tap]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no tap for [pin_name $iterm] on $source"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best
  dict lappend new_pins $best $iterm
}

# one branch per touched net: its new pins and one tap, wired from the driver over Metal1 to Metal4
set branches {}
set new_nets {}
set fixed_taps [dict create]
foreach tap $a1_taps {
  dict set fixed_taps [lindex $tap 0] [find_iterm $block [lindex $tap 1]]
}
dict for {net pins} $new_pins {
  if {[$net getWire] eq "NULL"} {
    lappend new_nets $net
    puts $records [format "%s\tnew wire\t%s\t-\t-" [$net getName] [join [lmap pin [$net getITerms] { pin_name $pin }] { }]]
    continue
  }
  set graph [graph_of $net]
  set taps [lmap tap [low_taps $net $graph] { if {$tap in $pins} continue; set tap }]
  if {[dict exists $fixed_taps [$net getName]]} {
    set tap [dict get $fixed_taps [$net getName]]
    if {$tap ni $taps} {
      error "tap [pin_name $tap] of [$net getName] is not wired from the driver over Metal1 to Metal4 (the net has [wire_layers $graph])"
    }
  } else {
    set xs [lmap pin $pins { lindex [pin_center $pin] 0 }]
    set ys [lmap pin $pins { lindex [pin_center $pin] 1 }]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set tap ""
    foreach candidate $taps {
      set distance [distance_um $middle [pin_center $candidate]]
      if {$tap eq "" || $distance < $tap_distance} {
        set tap $candidate
        set tap_distance $distance
      }
    }
  }
  if {$tap eq ""} {
    error "[$net getName] has no pin wired from its driver over Metal1 to Metal4"
  }
  lappend branches [list $net $tap $pins]
  puts $records [format "%s\tgains pins\t%s\t%s\t%s" [$net getName] [join [lmap pin $pins { pin_name $pin }] { }] \
    [wire_layers $graph] [pin_name $tap]]
}
close $records

# shapes kept on the touched nets, to count what the route adds
set touched [dict create]
foreach net [concat [dict keys $leaving] [dict keys $new_pins]] {
  dict set touched [$net getName] 1
}
set kept_layers [dict create]
foreach name [dict keys $touched] {
  foreach shape [wire_shapes [[find_net $block $name] getWire]] {
    dict incr kept_layers [lindex $shape 1]
  }
}

# flops renamed to their registers
dict for {name element} $elements {
  if {[dict get $element kind] eq "flop"} {
    [dict get $element spare] rename [db_name $name]
  }
}

# branch route, every other wire held
set route_report [open $out/route.txt w]
set a1_route_report $route_report
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(A1_ROUTE_ITERATIONS)] ? $::env(A1_ROUTE_ITERATIONS) : 20}]
set seconds [route_branches $block $branches $new_nets $out $iterations]
puts $route_report "branch route: $seconds s"
set_thread_count $threads

# checks: cells, held wires, frozen layers, connectivity, route violations
set failures {}
set now_cells [cell_state $block]
if {[dict size $now_cells] != [dict size $base_cells]} {
  lappend failures "[dict size $now_cells] instances against [dict size $base_cells] in A0"
}
dict for {id state} $base_cells {
  if {![dict exists $now_cells $id] || [dict get $now_cells $id] ne $state} {
    lappend failures "instance $id ([lindex $state 0]) was removed, moved or changed"
  }
}
set now_wires [wire_state $block]
set held_same 0
dict for {name wire} $base_wires {
  if {[dict exists $touched $name]} continue
  if {![dict exists $now_wires $name] || [dict get $now_wires $name] ne $wire} {
    lappend failures "held net $name changed its wire"
  } else {
    incr held_same
  }
}
dict for {name wire} $now_wires {
  if {![dict exists $base_wires $name] && ![dict exists $touched $name]} {
    lappend failures "net $name gained a wire"
  }
}
puts $route_report "held wires unchanged: $held_same of [expr {[dict size $base_wires] - [llength [lmap name [dict keys $touched] { if {[dict exists $base_wires $name]} { set name } else continue }]]}]"
set now_frozen [frozen_shapes $block]
foreach layer $a1_frozen_layers {
  if {[dict get $now_frozen $layer] ne [dict get $base_frozen $layer]} {
    lappend failures "shapes on $layer changed"
  }
  puts $route_report "$layer: [llength [dict get $base_frozen $layer]] shapes in A0, [llength [dict get $now_frozen $layer]] now"
}
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  if {![net_connected $net]} {
    lappend failures "$name is open after the route"
  }
}
set drc_count 0
set handle [open $out/drc.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $handle
puts $route_report "route violations: $drc_count"
if {$drc_count} {
  lappend failures "$drc_count violations left by the branch route (drc.rpt)"
}

# shapes added and removed per layer
set added_layers [dict create]
foreach name [dict keys $touched] {
  foreach shape [wire_shapes [[find_net $block $name] getWire]] {
    dict incr added_layers [lindex $shape 1]
  }
}
dict for {layer count} $kept_layers {
  dict incr added_layers $layer [expr {-$count}]
}
set layer_report [open $out/layers.txt w]
puts $layer_report "layer\tshapes added\tshapes cut"
foreach layer [concat $a1_low_layers $a1_frozen_layers] {
  set added [expr {[dict exists $added_layers $layer] ? [dict get $added_layers $layer] : 0}]
  set cut [expr {[dict exists $removed_layers $layer] ? [dict get $removed_layers $layer] : 0}]
  puts $layer_report "$layer\t$added\t$cut"
  if {$layer in $a1_frozen_layers && $added != 0} {
    lappend failures "the route added $added shapes on $layer"
  }
}
close $layer_report

# antennas
check_antennas -report_file $out/antenna.rpt
set antenna_nets [dict create]
foreach name [dict keys $touched] {
  dict set antenna_nets $name [find_net $block $name]
}
set violating [violating_pins $block $out/antenna.rpt $antenna_nets]
puts $route_report "antenna: [llength $violating] pins over the ratio on touched nets"
if {[llength $violating]} {
  lappend failures "[llength $violating] pins over the antenna ratio: [join [lmap pin $violating { pin_name $pin }] { }]"
}

close $route_report
if {[llength $failures]} {
  puts [join $failures "\n"]
  error "A1 route failed: [llength $failures] checks ([lindex $failures 0])"
}

# patch and spares used
set patch_report [open $out/patch.txt w]
puts $patch_report "element\tkind\tspare\tmaster\tpin\tsource\tdistance um"
dict for {name element} $elements {
  set inst [dict get $element spare]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set far 0.0
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        set far [expr {max($far, [distance_um [pin_center $iterm] [pin_center $other]])}]
      }
    }
    puts $patch_report [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f" $name [dict get $element kind] [dict get $element spare_name] \
      [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$net getName] $far]
  }
}
foreach move $a1_moves {
  puts $patch_report "move\t[lindex $move 0]\t[lindex $move 1]\t[join [lindex $move 2] { }]"
}
close $patch_report

# fill stays, supplies
global_connect
write_db $out/$design.odb
write_def $out/$design.def

# changed paths on the extracted wires, setup and hold at both corners
extract_corners $out/$design
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $out/${design}_$corner.spef
}
set through {}
dict for {name element} $elements {
  foreach iterm [[dict get $element spare] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend through "-through [pin_name $iterm]"
    }
  }
}
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  if {[llength [$net getITerms]] > 1} {
    lappend through "-through [$net getName]"
  }
}
set timing [open $out/timing.txt w]
puts $timing "point\tcorner\tsetup slack ns\thold slack ns"
foreach point $through {
  lassign $point option name
  set object [expr {[string match */* $name] ? [get_pins $name] : [get_nets $name]}]
  foreach corner [dict keys $corner_libs] {
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -through $object]
      lappend slacks [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
      report_checks -path_delay $side -scenes $corner -through $object -format full_clock_expanded -digits 3 \
        >> $out/timing_paths_$corner.txt
    }
    puts $timing "$name\t$corner\t[join $slacks \t]"
  }
}
close $timing
