# scan chains: eight on clk_core, one on ring_clk, each flop followed by a near neighbour
set block [ord::get_db_block]
set core_chains 8
set bin_size 40.0
set neighbours 8

# A hop whose straight line crosses a macro costs this much more than its length, so that the order goes
# around a macro wherever another flop is closer than that. Over an SRAM only Metal5, an east-west layer, is
# free for signals, so such a hop is routed far longer than its span.
set crossing_cost 1000.0

proc scan_flops_of {clock} {
  set found {}
  foreach inst [all_registers -clock [get_clocks $clock] -cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst findITerm SCD] ne "NULL"} {
      lappend found $db_inst
    }
  }
  return $found
}

# macro boxes and flop centres in um
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }]
  }
}

proc locate {insts} {
  global flop_x flop_y
  foreach inst $insts {
    set box [$inst getBBox]
    set flop_x($inst) [expr {0.5 * [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]]}]
    set flop_y($inst) [expr {0.5 * [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]]}]
  }
}

proc crosses_macro {x0 y0 x1 y1} {
  global macro_boxes
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {max($x0, $x1) <= $left || min($x0, $x1) >= $right || max($y0, $y1) <= $bottom || min($y0, $y1) >= $top} {
      continue
    }
    # clip the segment to the box
    set enter 0.0
    set leave 1.0
    foreach {step room} [list [expr {-$dx}] [expr {$x0 - $left}] $dx [expr {$right - $x0}] \
      [expr {-$dy}] [expr {$y0 - $bottom}] $dy [expr {$top - $y0}]] {
      if {$step == 0} {
        if {$room < 0} {
          set enter 2.0
        }
        continue
      }
      set t [expr {double($room) / $step}]
      if {$step < 0} {
        set enter [expr {max($enter, $t)}]
      } else {
        set leave [expr {min($leave, $t)}]
      }
    }
    if {$enter < $leave} {
      return 1
    }
  }
  return 0
}

proc hop_length {a b} {
  global flop_x flop_y
  expr {abs($flop_x($a) - $flop_x($b)) + abs($flop_y($a) - $flop_y($b))}
}

proc hop_cost {a b} {
  global flop_x flop_y crossing_cost
  if {$a eq "" || $b eq ""} {
    return 0.0
  }
  set length [expr {abs($flop_x($a) - $flop_x($b)) + abs($flop_y($a) - $flop_y($b))}]
  if {[crosses_macro $flop_x($a) $flop_y($a) $flop_x($b) $flop_y($b)]} {
    set length [expr {$length + $crossing_cost}]
  }
  return $length
}

# flops sorted into square bins
proc fill_bins {insts} {
  global flop_x flop_y bin_size bins
  array unset bins
  foreach inst $insts {
    lappend bins([expr {int($flop_x($inst) / $bin_size)}],[expr {int($flop_y($inst) / $bin_size)}]) $inst
  }
}

proc ring_bins {column row ring} {
  if {$ring == 0} {
    return [list "$column,$row"]
  }
  set keys {}
  for {set x [expr {$column - $ring}]} {$x <= $column + $ring} {incr x} {
    lappend keys "$x,[expr {$row - $ring}]" "$x,[expr {$row + $ring}]"
  }
  for {set y [expr {$row - $ring + 1}]} {$y < $row + $ring} {incr y} {
    lappend keys "[expr {$column - $ring}],$y" "[expr {$column + $ring}],$y"
  }
  return $keys
}

# nearest-neighbour order from a start flop; a bin ring further out cannot hold a cheaper hop than
# (ring - 1) bins, which ends the search
proc nearest_order {insts start} {
  global flop_x flop_y bin_size bins
  fill_bins $insts
  set last_ring [expr {int(4000.0 / $bin_size)}]
  set order {}
  set current $start
  set left [llength $insts]
  while {1} {
    set key "[expr {int($flop_x($current) / $bin_size)}],[expr {int($flop_y($current) / $bin_size)}]"
    set bins($key) [lsearch -all -inline -not -exact $bins($key) $current]
    lappend order $current
    incr left -1
    if {$left == 0} {
      break
    }
    set column [expr {int($flop_x($current) / $bin_size)}]
    set row [expr {int($flop_y($current) / $bin_size)}]
    set best ""
    set best_cost Inf
    for {set ring 0} {$ring <= $last_ring} {incr ring} {
      if {$best ne "" && $best_cost <= ($ring - 1) * $bin_size} {
        break
      }
      foreach key [ring_bins $column $row $ring] {
        if {![info exists bins($key)]} {
          continue
        }
        foreach inst $bins($key) {
          set cost [hop_cost $current $inst]
          if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
          }
        }
      }
    }
    set current $best
  }
  return $order
}

# the closest flops of each flop, from its own and the eight bins around it, and further out for a flop
# that has fewer neighbours there
proc near_lists {insts} {
  global flop_x flop_y bin_size bins neighbours near
  fill_bins $insts
  set last_ring [expr {int(4000.0 / $bin_size)}]
  foreach inst $insts {
    set column [expr {int($flop_x($inst) / $bin_size)}]
    set row [expr {int($flop_y($inst) / $bin_size)}]
    set found {}
    for {set ring 0} {$ring <= $last_ring && ($ring <= 1 || [llength $found] < $neighbours)} {incr ring} {
      foreach key [ring_bins $column $row $ring] {
        if {[info exists bins($key)]} {
          foreach other $bins($key) {
            if {$other ne $inst} {
              lappend found [list [hop_length $inst $other] $other]
            }
          }
        }
      }
    }
    set near($inst) [lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$neighbours - 1}]] { lindex $item 1 }]
  }
}

# 2-opt on an open path: join two near flops and reverse the stretch between them, while that shortens it.
# The ends of the path are tried as well, since joining a flop to a free end undoes a long hop anywhere.
proc two_opt {order} {
  global near
  set count [llength $order]
  set index 0
  foreach inst $order {
    set place($inst) $index
    incr index
  }
  set moves 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    foreach inst $order {
      foreach other [concat $near($inst) [lindex $order 0] [lindex $order end]] {
        set a $place($inst)
        set b $place($other)
        if {$a > $b} {
          lassign [list $a $b] b a
        }
        # join the two flops, or the two flops before them
        foreach {first second} [list $a $b [expr {$a - 1}] [expr {$b - 1}]] {
          if {$first + 1 >= $second} {
            continue
          }
          set before_first [expr {$first < 0 ? "" : [lindex $order $first]}]
          set after_first [lindex $order [expr {$first + 1}]]
          set at_second [lindex $order $second]
          set after_second [expr {$second + 1 < $count ? [lindex $order [expr {$second + 1}]] : ""}]
          set gain [expr {[hop_cost $before_first $after_first] + [hop_cost $at_second $after_second] \
            - [hop_cost $before_first $at_second] - [hop_cost $after_first $after_second]}]
          if {$gain > 0.01} {
            set low [expr {$first + 1}]
            set order [lreplace $order $low $second {*}[lreverse [lrange $order $low $second]]]
            foreach moved [lrange $order $low $second] {
              set place($moved) $low
              incr low
            }
            incr moves
            incr improved
            break
          }
        }
      }
    }
    if {$improved == 0} {
      break
    }
  }
  puts "scan order: $moves 2-opt moves in $pass passes"
  return $order
}

proc short_order {insts} {
  global flop_x flop_y
  locate $insts
  set start [lindex $insts 0]
  foreach inst $insts {
    if {$flop_x($inst) + $flop_y($inst) < $flop_x($start) + $flop_y($start)} {
      set start $inst
    }
  }
  near_lists $insts
  return [two_opt [nearest_order $insts $start]]
}

# A chain must not end on a synchroniser's first stage, whose output is asynchronous in function mode.
proc chain_end_clear {chain} {
  set last [llength $chain]
  while {$last > 0 && [string match *first_stage* [[lindex $chain [expr {$last - 1}]] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    error "every flop of a scan chain is a synchroniser's first stage"
  }
  set moved [lrange $chain $last end]
  set chain [lrange $chain 0 [expr {$last - 1}]]
  return [concat [lrange $chain 0 end-1] $moved [lrange $chain end end]]
}

proc stitch {chain scan_in scan_out scan_enable} {
  set previous [[[ord::get_db_block] findBTerm $scan_in] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }

  # the RTL ties the scan outputs low: the port moves to the chain, and a driver left without loads goes
  set bterm [[ord::get_db_block] findBTerm $scan_out]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
}

# hop lengths of a chain between flop centres, without the hops from and to the ports
proc hop_figures {chain} {
  global flop_x flop_y
  set wire 0.0
  set longest 0.0
  set over_100 0
  set over_macro 0
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    set length [hop_length $a $b]
    set wire [expr {$wire + $length}]
    set longest [expr {max($longest, $length)}]
    if {$length > 100.0} {
      incr over_100
    }
    if {[crosses_macro $flop_x($a) $flop_y($a) $flop_x($b) $flop_y($b)]} {
      incr over_macro
    }
  }
  return [list $wire $longest $over_100 $over_macro]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set core_flops [scan_flops_of clk_core]
set ring_flops [scan_flops_of ring_clk]

# One short path through every core flop, cut into eight chains of equal flop count.
set core_order [short_order $core_flops]
set per_chain [expr {int(ceil([llength $core_order] / double($core_chains)))}]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend chains [chain_end_clear [lrange $core_order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]
}
lappend chains [chain_end_clear [short_order $ring_flops]]

set scan_report [open $out/scan_chains.txt w]
set index 0
set totals {0.0 0.0 0 0}
foreach chain $chains {
  stitch $chain "scan_in\[$index\]" "scan_out\[$index\]" $scan_enable
  lassign [hop_figures $chain] wire longest over_100 over_macro
  puts $scan_report [format "chain %d length %d first %s last %s wire_um %.0f longest_hop_um %.1f hops_over_100um %d hops_over_macro %d" \
    $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] $wire $longest $over_100 $over_macro]
  lassign $totals total_wire total_longest total_over_100 total_over_macro
  set totals [list [expr {$total_wire + $wire}] [expr {max($total_longest, $longest)}] \
    [expr {$total_over_100 + $over_100}] [expr {$total_over_macro + $over_macro}]]
  incr index
}
close $scan_report
puts [format "scan hops: wire %.0f um, longest %.1f um, %d over 100 um, %d over a macro" {*}$totals]

set stitched [expr {[llength $core_flops] + [llength $ring_flops]}]
set all_scan 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr all_scan
  }
}
if {$stitched != $all_scan} {
  error "$stitched of $all_scan scan flops are on a chain"
}
