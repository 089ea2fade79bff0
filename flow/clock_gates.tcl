# Clock gate cloning ahead of the clock tree.
#
# Each unit has one clock gate in the RTL, and a unit's registers spread over up to 2.3 mm (the loader's
# budget registers sit beside the ring, 1 mm east of the loader's gate). Built from one gate, each such tree
# was four or five buffer levels deep behind the gate, and the tree builder then delayed every other branch
# to match it, so that insertion reached 3.95 ns and the spread 1.5 ns at the slow corner. Here each gate is
# cloned once for every group of about `target` sinks, the sinks are grouped by location, and each clone is
# placed at the centre of its group. The clones share the original's clock, enable and test enable, so the
# logic is unchanged; the root tree then reaches every clone, and each clone drives a short local tree.

# Groups the points {x y} into k clusters by Lloyd's algorithm on Manhattan distance, seeded at even steps
# along the order of x + y. Returns the cluster index of each point and the cluster centres.
proc cluster_points {points k} {
  set n [llength $points]
  set order [lsort -integer -indices [lmap p $points {expr {[lindex $p 0] + [lindex $p 1]}}]]
  set centres {}
  for {set c 0} {$c < $k} {incr c} {
    lappend centres [lindex $points [lindex $order [expr {int(($c + 0.5) * $n / $k)}]]]
  }
  set assignment {}
  for {set round 0} {$round < 30} {incr round} {
    set assignment {}
    foreach p $points {
      set best 0
      set best_distance inf
      set c 0
      foreach q $centres {
        set distance [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $c
        }
        incr c
      }
      lappend assignment $best
    }
    set sum_x [lrepeat $k 0]
    set sum_y [lrepeat $k 0]
    set count [lrepeat $k 0]
    foreach p $points c $assignment {
      lset sum_x $c [expr {[lindex $sum_x $c] + [lindex $p 0]}]
      lset sum_y $c [expr {[lindex $sum_y $c] + [lindex $p 1]}]
      lset count $c [expr {[lindex $count $c] + 1}]
    }
    set moved {}
    for {set c 0} {$c < $k} {incr c} {
      if {[lindex $count $c] == 0} {
        lappend moved [lindex $centres $c]
      } else {
        lappend moved [list [expr {[lindex $sum_x $c] / [lindex $count $c]}] [expr {[lindex $sum_y $c] / [lindex $count $c]}]]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [list $assignment $centres]
}

# Clones every instance of the clock gate cell so that each copy drives about `target` sinks. Returns the
# number of clones added and writes one line for each gate to `report`.
proc clone_clock_gates {cell target report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock gate cell $cell not found"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    error "no instance of $cell"
  }
  set added 0
  foreach gate $gates {
    set output_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set points {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set k [expr {int(ceil(double([llength $sinks]) / $target))}]
    if {$k < 2} {
      puts $report "[$gate getName] [llength $sinks] sinks, not cloned"
      continue
    }
    lassign [cluster_points $points $k] assignment centres
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm GATE] getNet]
    set test_net [[$gate findITerm SCE] getNet]
    set sizes {}
    for {set c 0} {$c < $k} {incr c} {
      set members [lsearch -all -exact $assignment $c]
      if {[llength $members] == 0} {
        continue
      }
      lappend sizes [llength $members]
      if {$c == 0} {
        # the first group keeps the original gate and its net
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone$c"]
        set net [odb::dbNet_create $block "[$output_net getName]_clone$c"]
        $net setSigType CLOCK
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm GATE] connect $enable_net
        [$inst findITerm SCE] connect $test_net
        [$inst findITerm GCLK] connect $net
        foreach index $members {
          set iterm [lindex $sinks $index]
          $iterm disconnect
          $iterm connect $net
        }
        incr added
      }
      lassign [lindex $centres $c] x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
    puts $report "[$gate getName] [llength $sinks] sinks, [llength $sizes] gates of [join $sizes { }] sinks"
  }
  return $added
}

# Clones each clock buffer that drives more than `limit` pins, once for every `limit` of them, cutting its
# loads into groups of equal size along the longer side of their bounding box. The copies stand beside the
# original, at the root of the local tree, so that the driver ahead sees no longer wire. The copies share the buffer's input,
# so every sink keeps its number of levels. The tree builder gives the root buffer of a small tree up to
# sixteen leaf buffers, against the kit's fanout limit of eight. Returns the number of copies added.
proc split_clock_fanout {limit report} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set points {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # groups of equal size along the longer side of the loads' bounding box
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -indices [lmap p $points {lindex $p $axis}]]
    set k [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $k))}]
    set assignment [lrepeat [llength $loads] 0]
    set position 0
    foreach index $order {
      lset assignment $index [expr {$position / $size}]
      incr position
    }
    # the copies together present about the input load of the original, so the driver ahead keeps its delay
    if {[$master getName] eq "sg13g2_buf_16" && $k == 2} {
      set master [[ord::get_db] findMaster sg13g2_buf_8]
      $inst swapMaster $master
    }
    set sizes {}
    for {set c 0} {$c < $k} {incr c} {
      set members [lsearch -all -exact $assignment $c]
      if {[llength $members] == 0} continue
      lappend sizes [llength $members]
      if {$c > 0} {
        # the first group stays on the original
        set copy [odb::dbInst_create $block $master "[$inst getName]_split$c"]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block "[$net getName]_split$c"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach index $members {
          set iterm [lindex $loads $index]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr added
      }
    }
    puts $report "[$inst getName] [llength $loads] loads split into [join $sizes { }]"
  }
  return $added
}

# Flip-flops on the paths of the data ports: the end of every path from a data input and the start of every
# path to an output. Clocks, resets and the scan controls are left out.
proc port_registers {} {
  set inputs {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[sta::port_direction $port] ne "input" || [regexp {^(clk_core|ring_clk|rst_n|ring_rst_n|scan_en|scan_mode)$} $name]} continue
    lappend inputs $port
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    dict set registers [get_full_name [$pin instance]] 1
  }
  return $registers
}

# Leaf buffers drive the flip-flops of one cluster, within about 60 um. The tree builder sized the leaves
# behind the clock gate clones like the branches (sg13g2_buf_8, and sg13g2_buf_16 where a leaf hangs
# directly on a gate's root) and hung dummy loads on them to even out their delays. Each leaf that drives
# flip-flops alone goes to sg13g2_buf_4 and loses its dummy loads, and a sg13g2_buf_16 whose loads are all
# such leaves goes to sg13g2_buf_8. Branches that reach a port register keep their cells, so that the port
# registers' clock arrival, to which the neighbours are balanced, stays where it was. The timer names the
# port registers without the database's escapes before brackets, so the database's names are compared
# without them.
proc resize_clock_leaves {keep span report} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
  set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
  set resized [dict create]
  set removed 0
  set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]

  # leaves
  foreach net $clock_nets {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set flops 0
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[string match *df* [[$inst getMaster] getName]] && ![dict exists $keep [string map {\\ {}} [$inst getName]]]} {
        incr flops
      } else {
        incr other
      }
    }
    set box [$net getTermBBox]
    if {$flops == 0 || $other > 0 || [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > $span} continue
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
      incr removed
    }
    if {[[$driver getMaster] getName] ne "sg13g2_buf_4"} {
      puts $report "[$driver getName] [[$driver getMaster] getName] sg13g2_buf_4 $flops"
      $driver swapMaster $leaf_master
    }
    dict set resized [$driver getName] 1
  }

  # branches whose loads are all resized leaves
  # A branch whose leaves lie more than twice a leaf's span apart keeps its cell: as sg13g2_buf_8 such a
  # branch is about 70 ps slower than its neighbours on a net of 1 mm.
  set branches 0
  foreach net $clock_nets {
    set driver [clock_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_16"} continue
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > 2 * $span} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
    if {![llength $loads] || [lsearch -exact [lmap inst $loads { dict exists $resized [$inst getName] }] 0] >= 0} continue
    puts $report "[$driver getName] sg13g2_buf_16 sg13g2_buf_8 [llength $loads]"
    $driver swapMaster $branch_master
    incr branches
  }
  return [list [dict size $resized] $branches $removed]
}

# Leaves of the gate tree at sg13g2_buf_8
# The tree builder drives the clock gates from sg13g2_buf_4 leaves, three or four gates over about 120 um,
# and such a leaf and the weak gate behind its slow edge take about 550 ps of the insertion, to which every
# other branch is balanced. A leaf whose loads are all clock gates goes to sg13g2_buf_8, so that the gated
# branches, which hold all but a few of the port registers, come early enough for the trunk stage to trim
# them with loads. Returns the number of leaves resized.
proc resize_gate_leaves {gate_cell report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_4"} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
    if {![llength $loads] || [lsearch -exact [lmap inst $loads { expr {[[$inst getMaster] getName] eq $gate_cell} }] 0] >= 0} continue
    puts $report "gate leaf [$driver getName] sg13g2_buf_4 sg13g2_buf_8 [llength $loads]"
    $driver swapMaster $master
    incr resized
  }
  return $resized
}

# Roots of the spare trees at sg13g2_buf_8
# The tree builder gives each spare clock gate a sg13g2_buf_16 root ahead of two sg13g2_buf_16 branches.
# The spare flip-flops start and end no timed path until a revision uses one, so the root, which drives
# only the two branches, goes to sg13g2_buf_8 to keep the spares within their area. Returns the number of
# roots resized.
proc resize_spare_roots {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set resized 0
  foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {![string match spare_clock_gate_* [$gate getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
      puts $report "spare root [$inst getName] sg13g2_buf_16 sg13g2_buf_8"
      $inst swapMaster $master
      incr resized
    }
  }
  return $resized
}

# Delay buffers of the tree builder at sg13g2_buf_4
# The tree builder pads its early branches with sg13g2_buf_16 delay buffers. Where such a buffer drives a
# net of at most `span` um, it is a delay element and not a repeater, and sg13g2_buf_4 gives about the same
# delay in a third of the area. The early gates below are measured after this swap. Returns the number of
# buffers resized.
proc resize_delay_buffers {span report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
    set box [[[$inst findITerm X] getNet] getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > $span} continue
    puts $report "delay buffer [$inst getName] sg13g2_buf_16 sg13g2_buf_4"
    $inst swapMaster $master
    incr resized
  }
  return $resized
}

# Delay buffers ahead of early clock gates
# The tree builder balances a gate's branch against the others only coarsely, and a gate clone that hangs
# directly on a branch buffer, without the leaf that the other gates have, clocks its flip-flops up to
# 0.3 ns before the bulk of the tree at the slow corner. The sinks behind each clk_core gate are timed on the
# placement's parasitics, and a gate whose mean arrival lies more than `threshold` ns below the median of
# every clk_core register gets a buffer ahead of its clock pin, up to `rounds` of them. A buffer behind the
# weak gate would speed it up instead. Spare gates are left, since their flip-flops have no timed path.
# Returns the number of buffers added.
proc delay_early_gates {gate_cell buffer_cell threshold rounds report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
      get_property $pin arrival_max_rise
    }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set early {}
    foreach gate [$block getInsts] {
      if {[[$gate getMaster] getName] ne $gate_cell || [string match spare_* [$gate getName]]} continue
      set clock_pin [get_pins -quiet "[string map {\\ {}} [$gate getName]]/CLK"]
      if {$clock_pin eq "" || [get_full_name [get_property $clock_pin clocks]] ne "clk_core"} continue
      set sinks {}
      set nets [list [[$gate findITerm GCLK] getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
          } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
              lappend sinks [get_property $pin arrival_max_rise]
            }
          }
        }
      }
      if {![llength $sinks]} continue
      set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
      if {$mean < $median - $threshold} {
        lappend early [list $gate $mean [llength $sinks]]
      }
    }
    if {![llength $early]} break
    foreach entry $early {
      lassign $entry gate mean count
      set clock_iterm [$gate findITerm CLK]
      set input_net [$clock_iterm getNet]
      set buffer [odb::dbInst_create $block $master "clkbuf_early_${round}_[$gate getName]"]
      set net [odb::dbNet_create $block "clknet_early_${round}_[$gate getName]"]
      $net setSigType CLOCK
      $clock_iterm disconnect
      $clock_iterm connect $net
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      puts $report [format "early gate %s: %d sinks at %.3f ns, median %.3f ns, round %d, %s added" \
        [$gate getName] $count $mean $median $round $buffer_cell]
      incr added
    }
  }
  return $added
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tie cells shared by near loads
# The placement stage gives every tied pin its own tie cell, over 5,000 of them, mostly on the reset pins of
# flip-flops without a reset and on the SRAMs' test inputs. Neighbouring tie cells of one kind within
# `radius` of a kept one are merged into it, up to `limit` loads, the kit's fanout limit. The radius is that
# of a leaf cluster of the clock tree (60 um), so a tie net stays as local as a clock leaf. Held ties, those
# of the spare islands and those of the revision cell keep their own loads and take no others, so that a
# metal-only revision finds each of them as placed.
proc share_tie_cells {master_name limit radius} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master && ![$inst isDoNotTouch] && ![regexp {^spare_|u_revision} [$inst getName]]} {
      lappend ties $inst
    }
  }
  set reach [ord::microns_to_dbu $radius]
  set bins [dict create]
  foreach tie $ties {
    lassign [$tie getLocation] x y
    dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $tie
  }
  set merged [dict create]
  set removed 0
  foreach tie [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $ties] {
    if {[dict exists $merged $tie]} continue
    set net [[$tie findITerm [tie_pin $tie]] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    lassign [$tie getLocation] x y
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$x / $reach + $dx}] [expr {$y / $reach + $dy}]]
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          if {$other eq $tie || [dict exists $merged $other]} continue
          lassign [$other getLocation] ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$distance <= $reach} {
            lappend near [list $distance $other]
          }
        }
      }
    }
    dict set merged $tie 1
    foreach entry [lsort -integer -index 0 $near] {
      set other [lindex $entry 1]
      set other_net [[$other findITerm [tie_pin $other]] getNet]
      set other_loads [lmap iterm [$other_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $loads] + [llength $other_loads] > $limit} continue
      foreach iterm $other_loads {
        $iterm disconnect
        $iterm connect $net
        lappend loads $iterm
      }
      dict set merged $other 1
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      incr removed
    }
  }
  return [list [llength $ties] $removed]
}

proc tie_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "[$inst getName] has no output"
}
