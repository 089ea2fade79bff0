source [file join [file dirname [info script]] .. flow setup.tcl]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place/$design.odb"}]
set failures {}
set checked 0

proc expect {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

if {![file exists $odb]} {
  puts "FAIL no placed database $odb"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $odb
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# outline: aspect 1.5, long side east-west
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
expect {abs($core_width / $core_height - 1.5) <= 0.02} [format "core %.1f x %.1f um is not 1.5:1 east-west" $core_width $core_height]

# utilisation: 52% at the floorplan, repair buffers may add up to ten points
set cell_area 0.0
set macro_area 0.0
set macros {}
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq)_} [$master getName]]} {
    incr plain_flops
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
expect {$utilisation >= 51.0 && $utilisation <= 62.0} [format "utilisation %.1f%% is outside 51 to 62%%" $utilisation]

# macros: R0 or MX, pins toward their logic, inside the core
set north_y [expr {[um [$core yMin]] + $core_height / 2}]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  expect {$orient in {R0 MX}} "macro $name has orientation $orient"
  set box [$inst getBBox]
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "macro $name lies outside the core"
  set master [[$inst getMaster] getName]
  set in_north [expr {[um [$box yMin]] > $north_y}]
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    expect {$orient eq ($in_north ? "R0" : "MX")} "sample buffer $name faces away from its logic ($orient)"
  }
  if {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
    expect {$orient eq ($in_north ? "R0" : "MX")} "flag buffer $name faces away from its logic ($orient)"
  }
  if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    expect {[um [expr {[$core xMax] - [$box xMax]}]] >= 40.0} "merge fifo $name is closer than 40 um to the east edge"
  }
}

# channels: 40 um between macros, 60 um where pins face each other across the channel
proc pin_edge {inst} {
  return [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} continue
    set other_box [$other getBBox]
    set gap_x [um [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]]
    set gap_y [um [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]]
    set gap [expr {max($gap_x, $gap_y)}]
    set needed 40.0
    if {$gap_y > $gap_x} {
      set lower [expr {[$box yMin] < [$other_box yMin] ? $inst : $other}]
      set upper [expr {$lower eq $inst ? $other : $inst}]
      if {[pin_edge $lower] eq "north" && [pin_edge $upper] eq "south"} {
        set needed 60.0
      }
    }
    expect {$gap >= $needed - 0.01} [format "channel of %.1f um between %s and %s, %.0f needed" $gap [$inst getName] [$other getName] $needed]
  }
}

# halos: no row within 5 um of a macro
set halo [ord::microns_to_dbu 5.0]
foreach inst $macros {
  set box [$inst getBBox]
  set crossed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr crossed
    }
  }
  expect {$crossed == 0} "$crossed rows lie within the halo of [$inst getName]"
}

# northeast: a partial placement blockage at 50% or less
set northeast 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 50 &&
      [um [$box xMax]] >= [um [$core xMax]] - 1 && [um [$box yMax]] >= [um [$core yMax]] - 1} {
    incr northeast
  }
}
expect {$northeast >= 1} "no low-density blockage in the northeast corner"

# pin sides
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}
set sides {wv_* west t2_* east tr_* east ring_* south scan_* south}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      expect {$side eq $wanted} "pin $name is on the $side edge, not $wanted"
    }
  }
  if {$name in {clk_core rst_n}} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set corner [um [expr {max([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]]
    expect {$side in {west south} && $corner <= 200.0} [format "pin %s lies %.0f um from the southwest corner" $name $corner]
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      expect {[[$box getTechLayer] getName] in $signal_layers} "pin $name is on [[$box getTechLayer] getName]"
    }
  }
}

# routing layers: signals on Metal1 to Metal5, TopMetal2 left to the chip
set top_signal [[[ord::get_db_tech] findLayer $route_max_layer] getRoutingLevel]
expect {$route_max_layer eq "Metal5" && [lindex $signal_layers end] eq "Metal5"} "the flow routes signals above Metal5"
expect {[$block getMaxRoutingLayer] <= $top_signal} "the database allows signal routing up to level [$block getMaxRoutingLayer]"
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODER} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          expect 0 "supply net [$net getName] uses TopMetal2"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    foreach layer [wire_layers $wire] {
      expect {$layer in $signal_layers} "net [$net getName] is routed on $layer"
    }
  }
}

# scan: every flop a scan flop, eight chains on clk_core and one on ring_clk, each from scan_in to scan_out
expect {$plain_flops == 0} "$plain_flops flops have no scan twin"
# the scan data pins and output ports that a net reaches through buffers and inverters
proc reached_from {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  return [list $flops $ports]
}
set on_chains 0
set chains 0
for {set index 0} {$index < 9} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    expect 0 "scan_in\[$index\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ending ""
  while {$length <= [llength $scan_flops]} {
    lassign [reached_from $net] flops ports
    if {[llength $flops] == 1} {
      incr length
      set net [[[lindex $flops 0] findITerm Q] getNet]
      if {$net eq "NULL"} break
      continue
    }
    if {[llength $flops] == 0 && "scan_out\[$index\]" in $ports} {
      set ending "scan_out\[$index\]"
    } else {
      set ending "[llength $flops] scan inputs and ports {$ports}"
    }
    break
  }
  expect {$ending eq "scan_out\[$index\]" && $length > 0} "chain $index from scan_in\[$index\] ends at '$ending' after $length flops"
  if {$ending eq "scan_out\[$index\]"} {
    incr chains
    incr on_chains $length
  }
}
expect {$chains == 9} "$chains of 9 scan chains run from scan_in to scan_out"
expect {$on_chains == [llength $scan_flops]} "$on_chains of [llength $scan_flops] scan flops lie on a chain"

foreach failure $failures {
  puts "FAIL $failure"
}
puts [format "check_floorplan: %d checks, %d failed, utilisation %.1f%%, core %.1f x %.1f um, %d scan flops in %d chains" \
  $checked [llength $failures] $utilisation $core_width $core_height [llength $scan_flops] $chains]
if {[llength $failures]} {
  exit 1
}
