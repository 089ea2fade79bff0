# procedures of the stages that change a routed database: the repair on extracted wires, the trunk and the ECO

proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# master, location and orientation of every instance but fill
proc snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc touched_since {block base_state} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $base_state $name] || [dict get $base_state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend touched $inst
    }
  }
  return $touched
}

# legal places for the given cells only; every other cell is locked meanwhile
proc legalise {block movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# signal nets on the pins of the given cells
proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# one antenna diode beside each given gate pin
# The diode starts at the pin and legalisation takes it to the nearest free site. Started at the instance's
# origin, a diode for an SRAM's input went to the macro's corner, up to 1.3 mm from the pin, and its wire
# broke the ratio again (net30281, ratio 811, at the sign-off of 9be1290).
proc add_diodes {block pins prefix} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach iterm $pins {
    set diode [odb::dbInst_create $block $master "${prefix}_[incr ::diode_count]"]
    [$diode findITerm A] connect [$iterm getNet]
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
  return $diodes
}
set ::diode_count 0

# a diode beside each SRAM input and beside each gate that an SRAM output drives
# The kit's rule counts the metal inside the macro, and a driver only from the layer that joins it, so these
# nets can break the rule in the GDS while check_antennas passes. Tied inputs are left out, since a tie net
# joins up to eight SRAM inputs within 70 um, whose gates together keep it far below the ratio. Legalisation
# puts a few diodes up to 30 um from a crowded pin, which still counts as beside it.
proc macro_pin_diodes {block prefix} {
  set reach [dbu 30.0]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[[$other getInst] getMaster] getName]
        }
      }
      if {[$iterm isInputSignal] && [lsearch -glob $drivers sg13g2_tie*] < 0} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
            lappend pins $load
          }
        }
      }
    }
  }

  set missing {}
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found 0
    foreach other [[$pin getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
      set diode [$other getBBox]
      if {abs(([$diode xMin] + [$diode xMax]) / 2 - $x) + abs(([$diode yMin] + [$diode yMax]) / 2 - $y) <= $reach} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend missing $pin
    }
  }
  puts "$prefix: [llength $pins] pins at the SRAMs, [llength $missing] without a diode beside them"
  return [add_diodes $block $missing $prefix]
}

# gate pins of the nets whose pins span more than the given length
proc long_net_inputs {nets span} {
  set pins {}
  foreach net $nets {
    set box [$net getTermBBox]
    if {[microns [expr {[$box dx] + [$box dy]}]] <= $span} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# pins over the antenna ratio in a check_antennas report, on the given nets only
proc violating_pins {block report nets} {
  set found {}
  set net ""
  set pin ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
      set pin [[$block findInst $inst_name] findITerm $pin_name]
    } elseif {$pin ne "" && [string match *VIOLATED* $line] && [dict exists $nets $net]} {
      lappend found $pin
      set pin ""
    }
  }
  close $handle
  return $found
}

# detailed route of the unrouted nets, with every clock net's wire kept, or those of the given nets
# The router may also rewire a clock net that it was not asked to route: in a trial it dropped the Metal3 stub
# between the clk_core pin and its first via, which left the clock open. Each clock net's wire is therefore
# copied and set aside, out of the router's sight, and put back where the router changed it.
# The repair stages keep only the clock nets of the ports (clock_port_nets): putting back every clock wire
# that the router had moved for new neighbours left 73 shorts in a trial (runs/postroute_trial.rst).
proc route_holding_clocks {block drc_report iterations report {nets {}}} {
  if {![llength $nets]} {
    set nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]
  }
  set held [dict create]
  set scratch [odb::dbNet_create $block clock_wire_copy]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $scratch]
    $copy append [$net getWire]
    $copy detach
    dict set held [$net getName] $copy
  }
  odb::dbNet_destroy $scratch
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  set scratch [odb::dbNet_create $block clock_wire_copy]
  set restored 0
  dict for {name copy} $held {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire count] != [$copy count] || [$wire length] != [$copy length]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $copy attach $net
      puts $report "$name rewired by the router, wire restored"
      incr restored
    } else {
      $copy attach $scratch
      odb::dbWire_destroy $copy
    }
  }
  odb::dbNet_destroy $scratch
  puts "clock nets restored after routing: $restored of [dict size $held]"
}

# old wires of the nets to reroute
proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# the routed wires of every net, detached and kept, so that the global router routes the whole design again
proc wires_aside {block} {
  set held [dict create]
  set scratch [odb::dbNet_create $block wire_copy]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set copy [odb::dbWire_create $scratch]
    $copy append $wire
    $copy detach
    odb::dbWire_destroy $wire
    dict set held [$net getName] $copy
  }
  odb::dbNet_destroy $scratch
  return $held
}

# kept wires back on their nets, but for the nets to reroute and the nets that are gone
proc wires_back {block held rerouted} {
  set scratch [odb::dbNet_create $block wire_copy]
  set restored 0
  dict for {name copy} $held {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $rerouted $name]} {
      $copy attach $net
      incr restored
    } else {
      $copy attach $scratch
      odb::dbWire_destroy $copy
    }
  }
  odb::dbNet_destroy $scratch
  return $restored
}

# pins of every signal net, to find the nets that a change rewired
proc net_pins {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# nets that are new or whose pins changed since the given state, and the nets of the given cells
proc nets_to_reroute {block base_pins touched} {
  set nets [nets_of $touched]
  dict for {name pins} [net_pins $block] {
    if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
      dict set nets $name [$block findNet $name]
    }
  }
  return $nets
}

# clock nets on a port, whose pin stub the router dropped when it rewired them
proc clock_port_nets {block} {
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# drivers of pins over their slew limit, one size up, for up to `rounds` rounds
# Once the extraction is read, repair_design times a net that it changes with wire-load models, so it finds
# slew violations on long extracted nets but leaves them: three SRAM address and enable pins stayed at up to
# 0.72 ns against their 0.6 ns limit in a trial. The extracted wire stays as it is, so a larger driver is
# timed right on it.
proc size_up_slew_drivers {block prefix rounds} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffered 0
  for {set round 1} {$round <= $rounds} {incr round} {
    report_check_types -max_slew -violators > $prefix$round.txt
    set drivers [dict create]
    set handle [open $prefix$round.txt]
    while {[gets $handle line] >= 0} {
      if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "slew report names $inst_name/$pin_name, which the database does not have"
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict lappend drivers [$driver getInst] $iterm
        }
      }
    }
    close $handle
    set resized 0
    dict for {inst loads} $drivers {
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
        incr resized
        continue
      }

      # A driver that has no larger size, such as a logic gate on an SRAM input, gets a buffer beside each
      # load over the limit, so that its long wire ends on a cell input and the load sees a short one.
      foreach load [lsort -unique $loads] {
        set name slew_buffer_$buffered
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        set source [$load getNet]
        $load disconnect
        $load connect $net
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        set box [$load getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        puts "[[$load getInst] getName]/[[$load getMTerm] getName]: driver [[$inst getMaster] getName] has no larger size, buffered by $name"
        incr buffered
        incr resized
      }
    }
    puts "slew round $round: [dict size $drivers] drivers over the limit, $resized sized up or buffered"
    if {$resized == 0} break
  }
}

# SRAM outputs over `limit` pF at the slow corner, each behind a buffer at its pin
# The SRAM outputs' Liberty tables end at 64 fF, which sign-off holds as their limit. The trunk's route after
# this stage moves neighbouring wires, and in a trial it took a flag SRAM's data net from under 64 fF to
# 64.13 fF, so outputs are buffered well below the limit. Returns the new buffers.
proc buffer_macro_outputs {block limit} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      sta::redirect_string_begin
      report_net -corner slow -digits 5 [$net getName]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        error "no capacitance reported for [$net getName]"
      }
      if {$high eq ""} {
        set high $low
      }
      if {$high <= $limit} continue
      set name macro_output_[llength $buffers]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          $load disconnect
          $load connect $output
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set box [$iterm getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      puts "[$inst getName]/[[$iterm getMTerm] getName]: $high pF, buffered by $name"
      lappend buffers $buffer
    }
  }
  return $buffers
}

# wire of each trunk net by layer, and its vias
proc trunk_wires {block nets file} {
  set report [open $file w]
  foreach net $nets {
    set length [dict create]
    set vias [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {[llength $previous]} {
          dict incr length [[$decoder getLayer] getName] \
            [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        dict incr vias [[$decoder getTechVia] getName]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        dict incr vias [[$decoder getVia] getName]
      }
    }
    set microns [lmap {layer run} $length { format "%s %.1f um" $layer [ord::dbu_to_microns $run] }]
    set cuts [lmap {name count} $vias { string cat "$name $count" }]
    puts $report "[$net getName]: [join $microns {, }]; vias [join $cuts {, }]"
  }
  close $report
}

# Route guides of a trunk net on two upper layers, in place of the global router's
# Pins within four gcells of each other form one group (the trunk's loads beside the root buffer of the
# tree, which legalisation put up to 20 um away in a trial). A spine
# on the horizontal layer runs from the first group's column to the last, a stub on the vertical layer runs
# in each group's column from the spine to the group, and each group's box of gcells gets every layer from
# its pins' layer up to the vertical layer. The spine takes the group row that gives the least stub length.
# The incremental global router keeps the layer range of its first session for every net, so it cannot be
# asked for this.
proc upper_layer_guides {block net vertical horizontal} {
  set tech [$block getTech]
  set v_layer [$tech findLayer $vertical]
  set h_layer [$tech findLayer $horizontal]
  if {[$v_layer getDirection] ne "VERTICAL" || [$h_layer getDirection] ne "HORIZONTAL"} {
    error "trunk layers $vertical and $horizontal are not vertical and horizontal"
  }
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  # groups: {column row c0 r0 c1 r1 lowest_level}, the first pin's gcell and the box of all
  set reach 4
  set groups {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [lsearch -sorted -integer -bisect $xs [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [lsearch -sorted -integer -bisect $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
    set level ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set candidate [[$geometry getTechLayer] getRoutingLevel]
        if {$level eq "" || $candidate < $level} {
          set level $candidate
        }
      }
    }
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gc gr c0 r0 c1 r1 lowest
      if {$column >= $c0 - $reach && $column <= $c1 + $reach && $row >= $r0 - $reach && $row <= $r1 + $reach} {
        lset groups $i [list $gc $gr [expr {min($c0, $column)}] [expr {min($r0, $row)}] [expr {max($c1, $column)}] \
          [expr {max($r1, $row)}] [expr {min($lowest, $level)}]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $column $row $column $row $column $row $level]
    }
  }
  set spine ""
  foreach candidate [lsort -integer -unique [lmap group $groups { lindex $group 1 }]] {
    set stubs 0
    foreach group $groups {
      set stubs [expr {$stubs + abs([lindex $group 1] - $candidate)}]
    }
    if {$spine eq "" || $stubs < $spine_stubs} {
      set spine $candidate
      set spine_stubs $stubs
    }
  }
  set columns [lsort -integer [lmap group $groups { lindex $group 0 }]]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  trunk_guide $net $h_layer $h_layer [gcell_box $block [lindex $columns 0] $spine [lindex $columns end] $spine] 0
  set count 1
  foreach group $groups {
    lassign $group column row c0 r0 c1 r1 level
    # the group's box on every layer from its pins' layer to the vertical layer
    set first 1
    while {$level < [$v_layer getRoutingLevel]} {
      set here [$tech findRoutingLayer $level]
      set above [$tech findRoutingLayer [expr {$level + 1}]]
      trunk_guide $net $here $above [gcell_box $block $c0 $r0 $c1 $r1] $first
      set first 0
      incr level
      incr count
    }
    # its stub on the vertical layer, and the via to the spine
    trunk_guide $net $v_layer $v_layer [gcell_box $block $column [expr {min($spine, $r0)}] $column [expr {max($spine, $r1)}]] 0
    trunk_guide $net $v_layer $h_layer [gcell_box $block $column $spine $column $spine] 0
    incr count 2
  }
  return $count
}

# the box of gcells from column c0, row r0 to column c1, row r1
proc gcell_box {block c0 r0 c1 r1} {
  set grid [$block getGCellGrid]
  set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
  return [odb::new_Rect [lindex $xs $c0] [lindex $ys $r0] [lindex $xs [expr {$c1 + 1}]] [lindex $ys [expr {$r1 + 1}]]]
}

proc trunk_guide {net layer via box term} {
  set guide [odb::dbGuide_create $net $layer $via $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# the trunk nets routed again on their guides, in an incremental global route already started
proc route_trunk {block nets drc_report iterations clock_report} {
  global trunk_vertical_layer trunk_horizontal_layer
  unroute $nets
  global_route -end_incremental -allow_congestion
  foreach net $nets {
    set count [upper_layer_guides $block $net $trunk_vertical_layer $trunk_horizontal_layer]
    puts "trunk net [$net getName]: $count guides up to $trunk_vertical_layer and $trunk_horizontal_layer"
  }
  route_holding_clocks $block $drc_report $iterations $clock_report [clock_port_nets $block]
}

# mean clk_core arrival at the port registers of the database as it stands, slow and fast, in ns
# The database is written and measured by flow/trunk.tcl in a session of its own.
proc trunk_arrival {database} {
  global flow_dir
  set prefix [file rootname $database]
  file delete $prefix.arrival
  write_db $database
  set ::env(TRUNK_MEASURE) $database
  set failed [catch {exec openroad -no_init -no_splash -exit $flow_dir/trunk.tcl >& $prefix.log}]
  unset ::env(TRUNK_MEASURE)
  if {$failed || ![file exists $prefix.arrival]} {
    error "no trunk arrival measured on $database, see $prefix.log"
  }
  set handle [open $prefix.arrival]
  set line [gets $handle]
  close $handle
  if {![regexp {^slow (\S+) fast (\S+) registers (\d+)$} $line -> slow fast count]} {
    error "unparsed trunk arrival in $prefix.arrival: $line"
  }
  file delete $database
  puts "trunk arrival at $count port registers: slow $slow ns, fast $fast ns"
  return [dict create slow $slow fast $fast]
}

# offset of an arrival from the target by corner, in ps, and its largest magnitude
proc trunk_offset {arrival target} {
  dict map {corner value} $target { expr {1000.0 * ([dict get $arrival $corner] - $value)} }
}

proc trunk_worst {offset} {
  tcl::mathfunc::max {*}[lmap value [dict values $offset] { expr {abs($value)} }]
}

proc trunk_format {offset} {
  join [dict values [dict map {corner value} $offset { format "%s %+.1f" $corner $value }]] " "
}

# delay of the loads per fF by corner from two measured arrivals, or the given figures where the loads
# did not move the arrival forward
proc trunk_load_delay {before after delay capacitance} {
  dict map {corner figure} $delay {
    set measured [expr {$capacitance > 0 ? 1000.0 * ([dict get $after $corner] - [dict get $before $corner]) / $capacitance : 0}]
    expr {$measured > 0 ? $measured : $figure}
  }
}

# set of dummy loads, up to three of each cell, whose predicted offset is smallest at the worse corner;
# fewer cells win a tie within 0.5 ps. Returns the cells and the predicted offset.
proc trunk_load_choice {offset delay capacitance} {
  set sets {{}}
  foreach cell [dict keys $capacitance] {
    set sets [concat {*}[lmap cells $sets { list $cells [concat $cells $cell] [concat $cells $cell $cell] [concat $cells $cell $cell $cell] }]]
  }
  set best {}
  set best_worst Inf
  foreach cells $sets {
    set load [tcl::mathop::+ 0 {*}[lmap cell $cells { dict get $capacitance $cell }]]
    set predicted [dict map {corner value} $offset { expr {$value + [dict get $delay $corner] * $load} }]
    set worst [trunk_worst $predicted]
    if {$worst < $best_worst - 0.5 || ($worst < $best_worst + 0.5 && [llength $cells] < [llength $best])} {
      set best $cells
      set best_worst $worst
      set best_predicted $predicted
    }
  }
  return [list $best $best_predicted]
}

# the given dummy load cells beside the load of the net farthest from its driver, inputs on the net
proc place_trunk_loads {block net cells} {
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  lassign [[$driver getInst] getLocation] x0 y0
  set far ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload_trunk_* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$far eq "" || $distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  set loads {}
  foreach cell $cells {
    set load [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkload_trunk_[llength $loads]]
    $load setOrient [[$far getInst] getOrient]
    $load setLocation {*}[[$far getInst] getLocation]
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
    lappend loads $load
  }
  if {[llength $loads]} {
    legalise $block $loads
    puts "trunk [$net getName]: loads [join $cells { }] beside [[$far getInst] getName]"
  }
  return $loads
}
