# procedures of the metal-only revision A1: wire graphs, taps, stub cuts and the branch route with every
# other wire held

set a1_low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
set a1_frozen_layers {Via4 Metal5 TopVia1 TopMetal1}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [db_name $name]]
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name $name]]
  }
  return $net
}

# INSTANCE/PIN to its dbITerm, or an error
proc find_iterm {block name} {
  set cut [string last / $name]
  set inst [find_inst $block [string range $name 0 [expr {$cut - 1}]]]
  if {$cut < 0 || $inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]] eq "NULL"} {
    error "pin $name is not in the database"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double([ord::microns_to_dbu 1])}]
}

# routing-layer boxes of each via, relative to its origin, its cut layer and its cut boxes
proc via_boxes {via} {
  global via_box_cache
  set name [$via getName]
  if {![info exists via_box_cache($name)]} {
    set boxes {}
    set cut ""
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "CUT"} {
        set cut [$layer getName]
        lappend cuts [list $cut [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_box_cache($name) [list $cut $boxes $cuts]
  }
  return $via_box_cache($name)
}

# shapes of a wire: {id layer x0 y0 x1 y1 via x y}, a via with its cut layer and origin
proc wire_shapes {wire} {
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set id [odb::dbWirePathShape_junction_id_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "wire of [[$wire getNet] getName] holds a block via, which the stage does not copy"
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend shapes [list $id [lindex [via_boxes $via] 0] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list $id [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {} 0 0]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

# The patches of a wire (RECT in DEF: the router's pads for minimum area), which the path iterator of
# wire_shapes leaves out, as {layer x0 y0 x1 y1}. They are read from the wire's own codes: a path names its
# layer by the layer's database id, X and Y codes move the current point, and a RECT code and its three
# operands give the patch's corners relative to that point. A patch on a path whose layer the codes don't
# name is an error.
proc wire_rects {wire} {
  global wire_layer_by_number
  if {$wire eq "NULL"} {
    return {}
  }
  if {![info exists wire_layer_by_number]} {
    foreach layer [[ord::get_db_tech] getLayers] {
      set wire_layer_by_number([$layer getId]) [$layer getName]
    }
  }
  set rects {}
  set layer ""
  set x ""
  set y ""
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    set code [expr {[$wire getOpcode $i] & 0x1F}]
    switch $code {
      0 - 1 - 13 {
        # path, short, virtual wire: the data is the layer's number
        set layer $wire_layer_by_number([$wire getData $i])
      }
      2 {
        # a branch from a junction: its layer is not in the codes
        set layer ""
      }
      4 { set x [$wire getData $i] }
      5 { set y [$wire getData $i] }
      14 {
        if {$layer eq "" || $x eq "" || $y eq "" || $i + 3 >= $count} {
          error "a patch of the wire of [[$wire getNet] getName] has no layer or point in its codes"
        }
        set dx0 [$wire getData $i]
        set dy0 [$wire getData [expr {$i + 1}]]
        set dx1 [$wire getData [expr {$i + 2}]]
        set dy1 [$wire getData [expr {$i + 3}]]
        lappend rects [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
        incr i 3
      }
    }
  }
  return $rects
}

# routing-layer boxes of one shape
proc shape_boxes {shape} {
  lassign $shape id layer x0 y0 x1 y1 via x y
  if {$via eq ""} {
    return [list [list $layer $x0 $y0 $x1 $y1]]
  }
  set tech [ord::get_db_tech]
  set boxes {}
  foreach box [lindex [via_boxes [$tech findVia $via]] 1] {
    lassign $box box_layer bx0 by0 bx1 by1
    lappend boxes [list $box_layer [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
  }
  return $boxes
}

proc boxes_touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R90 { return [list [expr {-$y}] $x] }
    R270 { return [list $y [expr {-$x}]] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown orientation $orient"
}

# metal boxes of a pin
proc pin_boxes {pin} {
  set boxes {}
  if {[string match *dbBTerm* $pin]} {
    foreach bpin [$pin getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }
  set inst [$pin getInst]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} continue
      set xs {}
      set ys {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lassign [orient_point $orient $x $y] x y
        lappend xs [expr {$x + $origin_x}]
        lappend ys [expr {$y + $origin_y}]
      }
      lappend boxes [list [[$box getTechLayer] getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $boxes
}

# connectivity of a net's wire: shapes, their neighbours by overlap, and the shapes on each pin
proc net_graph {net} {
  set shapes [wire_shapes [$net getWire]]
  set count [llength $shapes]
  set boxes [lmap shape $shapes { shape_boxes $shape }]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touch 0
      foreach a [lindex $boxes $i] {
        foreach b [lindex $boxes $j] {
          if {[boxes_touch $a $b]} {
            set touch 1
            break
          }
        }
        if {$touch} break
      }
      if {$touch} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }
  set pins [dict create]
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set on {}
    set pin_shapes [pin_boxes $pin]
    for {set i 0} {$i < $count} {incr i} {
      foreach a [lindex $boxes $i] {
        set touch 0
        foreach b $pin_shapes {
          if {[boxes_touch $a $b]} {
            set touch 1
            break
          }
        }
        if {$touch} {
          lappend on $i
          break
        }
      }
    }
    dict set pins $pin $on
  }
  return [dict create shapes $shapes neighbours $neighbours pins $pins]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# shapes reached from the given shapes, over the given layers only (all layers if empty)
proc reach {graph start layers} {
  set shapes [dict get $graph shapes]
  set neighbours [dict get $graph neighbours]
  set seen [dict create]
  set front {}
  foreach i $start {
    if {![llength $layers] || [lindex $shapes $i 1] in $layers} {
      dict set seen $i -1
      lappend front $i
    }
  }
  while {[llength $front]} {
    set next {}
    foreach i $front {
      foreach j [lindex $neighbours $i] {
        if {[dict exists $seen $j]} continue
        if {[llength $layers] && [lindex $shapes $j 1] ni $layers} continue
        dict set seen $j $i
        lappend next $j
      }
    }
    set front $next
  }
  return $seen
}

# pins of the net wired from its driver over Metal1 to Metal4 only; the driver pin always qualifies
proc low_taps {net graph} {
  global a1_low_layers
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set pins [dict get $graph pins]
  set reached [reach $graph [dict get $pins $driver] $a1_low_layers]
  set taps [list $driver]
  dict for {pin on} $pins {
    if {$pin eq $driver || [string match *dbBTerm* $pin]} continue
    foreach i $on {
      if {[dict exists $reached $i]} {
        lappend taps $pin
        break
      }
    }
  }
  return $taps
}

# routing and cut layers that carry the net's wire, with the number of shapes on each
proc wire_layers {graph} {
  set layers [dict create]
  foreach shape [dict get $graph shapes] {
    dict incr layers [lindex $shape 1]
  }
  return $layers
}

# Shapes that serve only the leaving pins: the driver's paths to them, less the paths to the pins that stay,
# and the pieces left hanging on those paths. A shape that also serves a staying pin and touches a leaving
# one cannot be cut.
proc stub_shapes {net graph leaving} {
  set driver [net_driver $net]
  set pins [dict get $graph pins]
  set neighbours [dict get $graph neighbours]
  set tree [reach $graph [dict get $pins $driver] {}]
  set before [dict create]
  set after [dict create]
  dict for {pin on} $pins {
    if {$pin eq $driver} continue
    set best ""
    foreach i $on {
      if {[dict exists $tree $i]} {
        set best $i
        break
      }
    }
    for {set i $best} {$i ne "" && $i >= 0} {set i [dict get $tree $i]} {
      dict set before $i 1
      if {$pin ni $leaving} {
        dict set after $i 1
      }
    }
  }
  set removed [dict create]
  foreach i [dict keys $before] {
    if {![dict exists $after $i]} {
      dict set removed $i 1
    }
  }
  foreach pin $leaving {
    foreach i [dict get $pins $pin] {
      if {[dict exists $after $i]} {
        error "[pin_name $pin] leaves [$net getName], but its wire there also serves the pins that stay"
      }
      dict set removed $i 1
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < [llength $neighbours]} {incr i} {
      if {[dict exists $removed $i] || [dict exists $after $i]} continue
      set anchored 0
      foreach j [lindex $neighbours $i] {
        if {![dict exists $removed $j]} {
          set anchored 1
          break
        }
      }
      if {!$anchored && [llength [lindex $neighbours $i]]} {
        dict set removed $i 1
        set changed 1
      }
    }
  }
  return [lsort -integer [dict keys $removed]]
}

# the given shapes taken out of the net's wire
# The wire graph keeps no patches, so the patches that still touch a kept shape on their layer are put back.
proc cut_shapes {net graph removed} {
  set wire [$net getWire]
  if {[llength $removed] == [llength [dict get $graph shapes]]} {
    odb::dbWire_destroy $wire
    return
  }
  set rects [wire_rects $wire]
  set wire_graph [odb::new_dbWireGraph]
  $wire_graph decode $wire
  foreach i $removed {
    set edge [$wire_graph getEdge [lindex [dict get $graph shapes] $i 0]]
    if {$edge eq "NULL"} {
      error "no wire edge for shape [lindex [dict get $graph shapes] $i] of [$net getName]"
    }
    $wire_graph deleteEdge $edge
  }
  $wire_graph encode $wire
  odb::delete_dbWireGraph $wire_graph
  set kept {}
  for {set i 0} {$i < [llength [dict get $graph shapes]]} {incr i} {
    if {$i ni $removed} {
      set kept [concat $kept [shape_boxes [lindex [dict get $graph shapes] $i]]]
    }
  }
  foreach rect $rects {
    foreach box $kept {
      if {[boxes_touch $rect $box]} {
        add_patch $net {*}$rect
        break
      }
    }
  }
}

# a patch of metal on the net's wire
proc add_patch {net layer x0 y0 x1 y1} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
  $encoder end
}

# every pin of the net joined by its wire
proc net_connected {net} {
  set graph [net_graph $net]
  set pins [dict get $graph pins]
  set driver [net_driver $net]
  if {$driver eq "" || [dict size $pins] < 2} {
    return 1
  }
  # A branch may land on its tap pin beside the old wire's via rather than on it: the pin's own metal joins
  # every shape that touches it.
  set reached [reach $graph [dict get $pins $driver] {}]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {pin on} $pins {
      if {![llength [lmap i $on { if {[dict exists $reached $i]} { set i } else continue }]]} continue
      foreach i $on {
        if {[dict exists $reached $i]} continue
        dict for {j from} [reach $graph [list $i] {}] {
          if {![dict exists $reached $j]} {
            dict set reached $j $from
            set grown 1
          }
        }
      }
    }
  }
  dict for {pin on} $pins {
    set joined 0
    foreach i $on {
      if {[dict exists $reached $i]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      return 0
    }
  }
  return 1
}

# shapes on the frozen layers, signal and special, as sorted text per layer
proc frozen_shapes {block} {
  global a1_frozen_layers
  set found [dict create]
  foreach layer $a1_frozen_layers {
    dict set found $layer {}
  }
  foreach net [$block getNets] {
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape id layer x0 y0 x1 y1 via
      if {[dict exists $found $layer]} {
        dict lappend found $layer "[$net getName] $x0 $y0 $x1 $y1 $via"
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [lmap via_box [$via getBoxes] { [$via_box getTechLayer] getName }]
          set name [$via getName]
        } else {
          set layers [list [[$box getTechLayer] getName]]
          set name ""
        }
        foreach layer $layers {
          if {[dict exists $found $layer]} {
            dict lappend found $layer "[$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
          }
        }
      }
    }
  }
  dict for {layer shapes} $found {
    dict set found $layer [lsort $shapes]
  }
  return $found
}

# master, place and orientation of every instance, fill included, by database id
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# shape count and opcode length of every routed wire
proc wire_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set state [$net getName] [list [$wire count] [$wire length]]
    }
  }
  return $state
}

# Branch route with every other wire held.
# Each held net's wire is copied aside and replaced by special wiring of the same shapes, the router's
# patches included, and the net is marked special, so that the detailed router takes it as a fixed obstacle
# and never rewires it. Each branch (a touched net's new pins and its tap pin) is routed as a net of its own,
# with the touched net's old wire held on that net like every other, but for the spot of its via on the tap
# pin. New nets are routed whole. Route guides, which reach Metal5 and which the router checks against its
# layers, are set aside as well. Afterwards the copies and guides go back, the special wiring is deleted, and
# each branch's wire is appended to its touched net. Returns the route's run time in seconds.
proc route_branches {block branches new_nets out iterations} {
  global a1_route_report
  set tech [ord::get_db_tech]
  set routed [dict create]
  foreach net $new_nets {
    dict set routed [$net getName] 1
  }

  # branches moved onto nets of their own
  set branch_nets {}
  set index 0
  foreach branch $branches {
    lassign $branch net tap pins
    set branch_net [odb::dbNet_create $block a1_branch_[incr index]]
    foreach pin [concat [list $tap] $pins] {
      $pin disconnect
      $pin connect $branch_net
    }
    lappend branch_nets [list $branch_net $net $tap $pins]
    dict set routed [$branch_net getName] 1
  }

  # The spot of each old via on a tap pin is left out of its net's held wire, 0.6 um around, so that the
  # branch takes the pin where the old wire does, on the same access point: a via beside the old one would
  # overlap it by half or stand closer than the cut spacing.
  set hidden [dict create]
  set reach [dbu 0.6]
  foreach entry $branch_nets {
    lassign $entry branch_net net tap
    set tap_boxes [pin_boxes $tap]
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape id layer x0 y0 x1 y1 via x y
      if {$via eq ""} continue
      set on_pin 0
      foreach box [shape_boxes $shape] {
        foreach pin_box $tap_boxes {
          if {[boxes_touch $box $pin_box]} {
            set on_pin 1
          }
        }
      }
      if {$on_pin} {
        dict lappend hidden [$net getName] [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      }
    }
    if {![dict exists $hidden [$net getName]]} {
      error "no via of [$net getName]'s old wire lands on its tap pin [pin_name $tap]"
    }
  }

  # held wires
  set special_before [dict create]
  set held [dict create]
  set scratch [odb::dbNet_create $block a1_wire_copy]
  set held_count 0
  set guides [dict create]
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || $net eq $scratch} continue
    if {[$net isSpecial]} {
      dict set special_before [$net getName] 1
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $scratch]
      $copy append $wire
      $copy detach
      dict set held [$net getName] $copy
      special_copy $net $net $tech [expr {[dict exists $hidden [$net getName]] ? [dict get $hidden [$net getName]] : {}}]
      odb::dbWire_destroy $wire
    }
    set net_guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend net_guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    if {[llength $net_guides]} {
      dict set guides [$net getName] $net_guides
      $net clearGuides
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    incr held_count
  }
  puts $a1_route_report "nets held: $held_count ([dict size $held] with wires)"
  puts $a1_route_report "nets routed: [join [dict keys $routed] { }]"

  # global and detailed route of the branches, Metal1 pins reached from Metal2 to Metal4
  set_routing_layers -signal Metal2-Metal4
  global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

  # Each touched net keeps its old wire as its own special wiring, held like every other net, so that no
  # other branch runs over it: special wiring carried by the net being routed is no obstacle to other nets,
  # and when the branch carried its net's old wire, on the 1.2 base of 622e0d6, two shorts followed that
  # sign-off found and the router's report did not. A branch may still meet its own net's old wire beside the
  # hidden spot, which the router reports as a short; those reports are set aside in drc_own.rpt, since the
  # branch joins that net, and the rule check of the final wires judges the result.
  set start [clock seconds]
  # Without -no_pin_access the router stops with DRT-0300 ("Preferred access point is not found") as it writes
  # access points for the pins of held nets, which it never analysed, and no branch wire is written.
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $iterations -verbose 1 -no_pin_access
  set seconds [expr {[clock seconds] - $start}]
  set owners [dict create]
  foreach entry $branch_nets {
    lassign $entry branch_net net
    dict set owners [$branch_net getName] [string map {\\ {}} [$net getName]]
  }
  set handle [open $out/drc.rpt]
  set text [read $handle]
  close $handle
  set kept ""
  set own ""
  foreach violation [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set nets [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $violation] { string map {\\ {}} $name }]]
    set mine 0
    if {[llength $nets] == 2} {
      foreach {a b} $nets {
        if {([dict exists $owners $a] && [dict get $owners $a] eq $b) || ([dict exists $owners $b] && [dict get $owners $b] eq $a)} {
          set mine 1
        }
      }
    }
    if {$mine} {
      append own "violation type:$violation"
    } else {
      append kept "violation type:$violation"
    }
  }
  foreach {file content} [list $out/drc.rpt $kept $out/drc_own.rpt $own] {
    set handle [open $file w]
    puts -nonewline $handle $content
    close $handle
  }
  puts $a1_route_report "route reports between a branch and its own net's old wire: [regexp -all {violation type:} $own]"

  # held wires back
  foreach net [$block getNets] {
    if {$net eq $scratch || [dict exists $special_before [$net getName]]} continue
    if {![dict exists $routed [$net getName]]} {
      $net destroySWires
      $net clearSpecial
      foreach iterm [$net getITerms] {
        $iterm clearSpecial
      }
      if {[$net getWire] ne "NULL"} {
        error "held net [$net getName] was given a wire by the router"
      }
      if {[dict exists $held [$net getName]]} {
        [dict get $held [$net getName]] attach $net
      }
      if {[dict exists $guides [$net getName]]} {
        foreach guide [dict get $guides [$net getName]] {
          lassign $guide layer via_layer x0 y0 x1 y1 congested term
          set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
          if {$term} {
            $restored setIsConnectedToTerm 1
          }
        }
      }
    }
  }
  odb::dbNet_destroy $scratch

  # branches onto their nets
  foreach entry $branch_nets {
    lassign $entry branch_net net tap pins
    $branch_net destroySWires
    set wire [$branch_net getWire]
    if {$wire eq "NULL"} {
      error "branch of [$net getName] from [pin_name $tap] was not routed"
    }
    set dropped [drop_near_cuts $branch_net $net]
    if {$dropped} {
      puts $a1_route_report "[$net getName]: $dropped branch vias dropped beside its old vias"
    }
    foreach pin [concat [list $tap] $pins] {
      $pin disconnect
      $pin connect $net
    }
    if {[$net getWire] eq "NULL"} {
      odb::dbWire_create $net
    }
    [$net getWire] append $wire
    odb::dbWire_destroy $wire
    odb::dbNet_destroy $branch_net
  }
  return $seconds
}

# cut boxes {layer x0 y0 x1 y1} of a via shape
proc shape_cuts {shape} {
  lassign $shape id layer x0 y0 x1 y1 via x y
  if {$via eq ""} {
    return {}
  }
  set cuts {}
  foreach box [lindex [via_boxes [[ord::get_db_tech] findVia $via]] 2] {
    lassign $box cut_layer bx0 by0 bx1 by1
    lappend cuts [list $cut_layer [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
  }
  return $cuts
}

# A branch via on the spot of its net's old via doubles that cut, and one that reaches the tap pin off the
# spot overlaps the old cut in part or stands closer than the cut spacing: sign-off's routing check reads
# all three as cut shorts. Such a branch via is dropped when the branch's metal beside it meets the old
# via's pad, so that the old via joins the branch to the pin; the connectivity check after the route judges
# the result. Returns the count.
proc drop_near_cuts {branch_net net} {
  set spacing [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set spacing [$layer getName] [$layer getSpacing]
    }
  }
  set old_vias {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 6] ne ""} {
      lappend old_vias $shape
    }
  }
  set graph [net_graph $branch_net]
  set shapes [dict get $graph shapes]
  set removed {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    set shape [lindex $shapes $i]
    set near ""
    foreach cut [shape_cuts $shape] {
      lassign $cut layer cx0 cy0 cx1 cy1
      foreach old $old_vias {
        foreach old_cut [shape_cuts $old] {
          lassign $old_cut old_layer ox0 oy0 ox1 oy1
          if {$old_layer ne $layer} continue
          set gap [expr {max($ox0 - $cx1, $cx0 - $ox1, $oy0 - $cy1, $cy0 - $oy1, 0)}]
          if {$gap < [dict get $spacing $layer]} {
            set near $old
          }
        }
      }
    }
    if {$near eq ""} continue
    # the old via's pads against the branch's other shapes
    set old_pads [shape_boxes $near]
    set met 0
    foreach j [lindex [dict get $graph neighbours] $i] {
      foreach box [shape_boxes [lindex $shapes $j]] {
        foreach pad $old_pads {
          if {[boxes_touch $box $pad]} {
            set met 1
          }
        }
      }
    }
    if {$met} {
      lappend removed $i
    }
  }
  if {[llength $removed]} {
    cut_shapes $branch_net $graph $removed
  }
  return [llength $removed]
}

# the shapes of a wire, its patches included, as special wiring on the target net; shapes inside any of
# the hidden boxes {x0 y0 x1 y1} are left out, and wires that cross one are cut back to its edges
proc special_copy {wire_or_net target tech {hidden {}}} {
  set wire [expr {[string match *dbNet* $wire_or_net] ? [$wire_or_net getWire] : $wire_or_net}]
  set swire [odb::dbSWire_create $target ROUTED]
  set boxes {}
  foreach shape [wire_shapes $wire] {
    lassign $shape id layer x0 y0 x1 y1 via x y
    if {$via eq ""} {
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    } else {
      set inside 0
      foreach box $hidden {
        lassign $box hx0 hy0 hx1 hy1
        if {$x >= $hx0 && $x <= $hx1 && $y >= $hy0 && $y <= $hy1} {
          set inside 1
        }
      }
      if {!$inside} {
        odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE
      }
    }
  }
  foreach rect [wire_rects $wire] {
    lappend boxes $rect
  }
  foreach box $hidden {
    set cut {}
    foreach piece $boxes {
      set cut [concat $cut [box_minus $piece $box]]
    }
    set boxes $cut
  }
  foreach piece $boxes {
    lassign $piece layer x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
  }
}

# a box {layer x0 y0 x1 y1} less a hidden box {x0 y0 x1 y1}: the pieces left, up to four
proc box_minus {piece box} {
  lassign $piece layer x0 y0 x1 y1
  lassign $box hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $piece]
  }
  set pieces {}
  if {$y0 < $hy0} { lappend pieces [list $layer $x0 $y0 $x1 $hy0] }
  if {$y1 > $hy1} { lappend pieces [list $layer $x0 $hy1 $x1 $y1] }
  set my0 [expr {max($y0, $hy0)}]
  set my1 [expr {min($y1, $hy1)}]
  if {$x0 < $hx0} { lappend pieces [list $layer $x0 $my0 $hx0 $my1] }
  if {$x1 > $hx1} { lappend pieces [list $layer $hx1 $my0 $x1 $my1] }
  return $pieces
}
