set block [ord::get_db_block]
set core [$block getCoreArea]

# revision cell: each bit's open tie beside its connected partner
# The bits' pairs of ties share a parent in the hierarchy. The open tie has no loads, so global placement
# leaves it anywhere, and a metal-only revision must find it next to the read logic.
set revision_groups [dict create]
foreach inst [$block getInsts] {
  if {[string match *u_revision* [$inst getName]]} {
    dict lappend revision_groups [regsub {\.[^.]*$} [$inst getName] {}] $inst
  }
}
set revision_count 0
set revision_moved 0
dict for {parent ties} $revision_groups {
  incr revision_count [llength $ties]
  set connected {}
  set open {}
  foreach tie $ties {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
      }
    }
    if {$loads} {
      lappend connected $tie
    } else {
      lappend open $tie
    }
  }
  if {[llength $connected] != 1} continue
  set partner [lindex $connected 0]
  lassign [$partner getLocation] x y
  set x [expr {$x + [[$partner getMaster] getWidth]}]
  foreach tie $open {
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    incr revision_moved
  }
}
puts "revision cells: $revision_count, $revision_moved placed beside their connected partner"

# free spots for an island: on the rows, which stop at the macro halos, and outside the channel mouths
# The northeast region at half density takes islands as any other, since an island fills under 1% of its
# grid cell.
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {int(round(([ord::dbu_to_microns [$box yMin]] - $core_y0) / $row_height))}] \
    [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set keep_out {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] >= 50} continue
  set box [$blockage getBBox]
  lappend keep_out [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }]
}
set island_width 20.0
set island_height [expr {4 * $row_height - 0.01}]

proc free_spot {x y} {
  global row_spans keep_out island_width island_height core_y0 row_height
  set x0 [expr {$x - $island_width / 2}]
  set y0 [expr {$y - $island_height / 2}]
  foreach px [list $x0 [expr {$x0 + $island_width}]] {
    foreach py [list $y0 [expr {$y0 + $island_height}]] {
      set key [expr {int(floor(($py - $core_y0) / $row_height))}]
      if {![dict exists $row_spans $key]} {
        return 0
      }
      set on_row 0
      foreach span [dict get $row_spans $key] {
        if {$px >= [lindex $span 0] && $px <= [lindex $span 1]} {
          set on_row 1
        }
      }
      if {!$on_row} {
        return 0
      }
      foreach box $keep_out {
        lassign $box left bottom right top
        if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
          return 0
        }
      }
    }
  }
  return 1
}

proc nearest_free_spot {x y anchor_x anchor_y reach} {
  global spare_reach
  for {set radius 0} {$radius <= $spare_reach} {incr radius 5} {
    for {set dx -$radius} {$dx <= $radius} {incr dx 5} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set spot_x [expr {$x + $dx}]
        set spot_y [expr {$y + $dy}]
        if {abs($spot_x - $anchor_x) + abs($spot_y - $anchor_y) <= $reach && [free_spot $spot_x $spot_y]} {
          return [list $spot_x $spot_y]
        }
      }
    }
  }
  return {}
}

# grid of island centres
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set rows [expr {int(ceil($core_height / $spare_pitch))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $rows}]
set islands {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    if {[free_spot $x $y]} {
      lappend islands [list $x $y]
    }
  }
}
set grid_islands [llength $islands]

# flops and their nearest island
set flop_points {}
foreach inst [all_registers -edge_triggered -cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} continue
  set box [$db_inst getBBox]
  lappend flop_points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$db_inst getName]]
}
set ring_flops [dict create]
foreach inst [all_registers -clock [get_clocks ring_clk] -cells] {
  dict set ring_flops [[sta::sta_to_db_inst $inst] getName] 1
}
set nearest {}
set distances {}
foreach flop $flop_points {
  lassign $flop fx fy
  set best 0
  set best_distance Inf
  set index 0
  foreach island $islands {
    set distance [expr {abs($fx - [lindex $island 0]) + abs($fy - [lindex $island 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend nearest $best
  lappend distances $best_distance
}

# islands where the grid leaves a flop out of reach
# An island goes to the mean of the flops out of reach near the farthest one, or the nearest free spot to it.
# The flops are held 10 um inside the reach, which covers the moves of detailed placement.
set fill_reach [expr {$spare_reach - 10.0}]
while {[tcl::mathfunc::max {*}$distances] > $fill_reach} {
  set far [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
  lassign [lindex $flop_points $far] far_x far_y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach flop $flop_points distance $distances {
    lassign $flop fx fy
    if {$distance > $fill_reach && abs($fx - $far_x) + abs($fy - $far_y) <= $spare_reach / 2} {
      set sum_x [expr {$sum_x + $fx}]
      set sum_y [expr {$sum_y + $fy}]
      incr count
    }
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set spot [nearest_free_spot $centre_x $centre_y $far_x $far_y $fill_reach]
  if {![llength $spot]} {
    error [format "no free spot for a spare island within reach of %s" [lindex $flop_points $far 2]]
  }
  lappend islands $spot
  set index [expr {[llength $islands] - 1}]
  lassign $spot x y
  set updated {}
  set position 0
  foreach flop $flop_points distance $distances {
    set here [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$here < $distance} {
      lset nearest $position $index
      set distance $here
    }
    lappend updated $distance
    incr position
  }
  set distances $updated
}

# clock of each island
# An island whose nearest flops are mostly ring flops takes ring_clk, and at least two islands do, so that a
# revision of the ring has a spare flop on the ring's chain.
set ring_counts [lrepeat [llength $islands] 0]
set core_counts [lrepeat [llength $islands] 0]
foreach flop $flop_points index $nearest {
  if {[dict exists $ring_flops [lindex $flop 2]]} {
    lset ring_counts $index [expr {[lindex $ring_counts $index] + 1}]
  } else {
    lset core_counts $index [expr {[lindex $core_counts $index] + 1}]
  }
}
set ring_islands {}
for {set index 0} {$index < [llength $islands]} {incr index} {
  if {[lindex $ring_counts $index] > [lindex $core_counts $index]} {
    lappend ring_islands $index
  }
}
foreach index [lsort -integer -decreasing -indices $ring_counts] {
  if {[llength $ring_islands] >= 2 || [lindex $ring_counts $index] == 0} break
  if {$index ni $ring_islands} {
    lappend ring_islands $index
  }
}
if {[llength $ring_islands] < 2} {
  error "ring flops are nearest to [llength $ring_islands] spare islands, two needed"
}

# cells of the islands
# Gate inputs and flop D pins are tied low and the flops' resets high. A tie drives at most eight pins, the
# kit's fanout limit, and the high tie takes gate inputs up to that limit as well. Gates, ties and diodes are
# dont_touch; the flops are not, since the tree builder stops on a dont_touch sink, and the chain stitcher
# connects their scan pins.
set tie_fanout 8

proc place_in_island {inst} {
  global x y x0 island_width row_height
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $x0 + [ord::microns_to_dbu $island_width]} {
    set x $x0
    set y [expr {$y + [ord::microns_to_dbu $row_height]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + $width}]
}

set spare_area 0.0
set spare_count 0
set held {}
set island_flops [dict create]
set index 0
foreach island $islands {
  lassign $island centre_x centre_y
  set prefix [format "spare_%d_%d" [expr {int(round($centre_x))}] [expr {int(round($centre_y))}]]
  set clock_port [expr {$index in $ring_islands ? "ring_clk" : "clk_core"}]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set x0 [ord::microns_to_dbu [expr {$centre_x - $island_width / 2}]]
  set y0 [ord::microns_to_dbu [expr {$centre_y - $island_height / 2}]]
  set x $x0
  set y $y0
  set tied_high {}
  set tied_low {}
  foreach {kind master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      place_in_island $inst
      if {$kind eq "flop"} {
        if {$clock_port eq "ring_clk"} {
          [$inst findITerm CLK] connect $clock_net
        } else {
          dict lappend island_flops $index $inst
        }
        lappend tied_low [$inst findITerm D]
        lappend tied_high [$inst findITerm RESET_B]
      } else {
        foreach iterm [$inst getITerms] {
          if {$kind ne "diode" && [$iterm isInputSignal]} {
            if {[llength $tied_high] < $tie_fanout} {
              lappend tied_high $iterm
            } else {
              lappend tied_low $iterm
            }
          }
        }
        lappend held $inst
      }
      incr spare_count
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  foreach {kind master_name pins} [list tie_high [lindex $tie_high 0] $tied_high tie_low [lindex $tie_low 0] $tied_low] {
    set master [[ord::get_db] findMaster $master_name]
    for {set n 0} {$n * $tie_fanout < [llength $pins]} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      set net [odb::dbNet_create $block ${prefix}_tied_[string range $kind 4 end]_$n]
      place_in_island $inst
      [$inst findITerm [lindex [expr {$kind eq "tie_high" ? $tie_high : $tie_low}] 1]] connect $net
      foreach iterm [lrange $pins [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend held $inst $net
      incr spare_count
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  incr index
}

# clock gates of the clk_core spare flops
# The spare flops of a few neighbouring islands share a clock gate tied on, which the tree builder takes as
# one more macro sink with a small tree of its own, like a gate clone. Hung on clk_core directly they made the
# register tree a level deeper, and the gated trees were delayed to match it, past the skew limit. A gate
# stays well below the clone target of 64 sinks and is not dont_touch, since the tree builder rewires its output.
set flops_per_gate 12
source $flow_dir/clock_gates.tcl
set gated_islands [dict keys $island_flops]
set gated_count [llength [concat {*}[dict values $island_flops]]]
set points [lmap island $gated_islands { lmap value [lindex $islands $island] { ord::microns_to_dbu $value } }]
lassign [cluster_points $points [expr {int(ceil(double($gated_count) / $flops_per_gate))}]] assignment
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set core_clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_sizes {}
set gate_reach 0.0
foreach group [lsort -integer -unique $assignment] {
  set flops {}
  foreach member [lsearch -all -exact $assignment $group] {
    lappend flops {*}[dict get $island_flops [lindex $gated_islands $member]]
  }
  set flop_centres [lmap flop $flops {
    set box [$flop getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $flop_centres { lindex $point 0 }]] / [llength $flops]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $flop_centres { lindex $point 1 }]] / [llength $flops]}]
  set spot [nearest_free_spot $centre_x $centre_y $centre_x $centre_y $spare_reach]
  if {![llength $spot]} {
    error [format "no free spot for a spare clock gate near (%.0f, %.0f)" $centre_x $centre_y]
  }
  lassign $spot gate_x gate_y

  set name spare_clock_gate_[llength $gate_sizes]
  set gate [odb::dbInst_create $block $gate_master $name]
  set tie [odb::dbInst_create $block $gate_tie_master ${name}_tie_high]
  set enable_net [odb::dbNet_create $block ${name}_enable]
  set gated_net [odb::dbNet_create $block spare_clock_[llength $gate_sizes]]
  $gated_net setSigType CLOCK
  [$tie findITerm [lindex $tie_high 1]] connect $enable_net
  [$gate findITerm GATE] connect $enable_net
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm CLK] connect $core_clock
  [$gate findITerm GCLK] connect $gated_net
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated_net
  }
  set x [expr {[ord::microns_to_dbu $gate_x] - [$gate_master getWidth] / 2}]
  set y [ord::microns_to_dbu [expr {$gate_y - $row_height / 2}]]
  foreach inst [list $gate $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr spare_count
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
  lappend held $tie $enable_net
  lappend gate_sizes [llength $flops]
  foreach point $flop_centres {
    set gate_reach [expr {max($gate_reach, abs([lindex $point 0] - $gate_x) + abs([lindex $point 1] - $gate_y))}]
  }
}
puts [format "spare clock gates: %d for %d flops on clk_core, %d to %d flops each, farthest flop %.1f um from its gate" \
  [llength $gate_sizes] $gated_count [tcl::mathfunc::min {*}$gate_sizes] [tcl::mathfunc::max {*}$gate_sizes] $gate_reach]

# held once connected, supplies included, since a dont_touch instance refuses new connections and
# global_connect passes it by
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
puts [format "spare islands: %d on the grid, %d added for reach, %d on ring_clk; %d cells, %.0f um2; farthest flop %.1f um from an island" \
  $grid_islands [expr {[llength $islands] - $grid_islands}] [llength $ring_islands] $spare_count $spare_area \
  [tcl::mathfunc::max {*}$distances]]
if {$spare_area > $spare_area_limit} {
  error [format "spare cells take %.0f um2, over %.0f" $spare_area $spare_area_limit]
}
