source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/incremental.tcl
source $flow_dir/extract.tcl
source $flow_dir/a1_route.tcl
set a1_dir [expr {[info exists ::env(A1_BUILD_DIR)] ? $::env(A1_BUILD_DIR) : "$root_dir/build/${design}_a1"}]
set base_odb [expr {[info exists ::env(A1_BASE_ODB)] ? $::env(A1_BASE_ODB) : "$root_dir/build/${design}_eco/final/$design.odb"}]
set patch_file [expr {[info exists ::env(A1_PATCH)] ? $::env(A1_PATCH) : "$flow_dir/a1_patch.tcl"}]
file mkdir $a1_dir/final
set out $a1_dir/final

# the router's rules checked again on the final wires around every touched net
# The router's own report can miss faults of the final wires: while it routes, held wires are special
# wiring, and on the 1.2 base of 622e0d6 a tie net routed again ran over another branch's old wire, which
# the router did not space to, and sign-off found the short. This check runs the router's rule check on the
# final database around every touched net. Every violation with a touched net among its sources counts,
# two cuts of one net on one spot too, which sign-off's routing check reads as a cut short. Returns the
# counted violations as {type nets layer x0 y0 x1 y1 text}, box in um, and the count of the others.
proc patch_rule_violations {block names out} {
  set x0 ""
  foreach name $names {
    foreach shape [wire_shapes [[find_net $block $name] getWire]] {
      lassign $shape - - sx0 sy0 sx1 sy1
      if {$x0 eq ""} {
        lassign [list $sx0 $sy0 $sx1 $sy1] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, $sx0)}]
      set y0 [expr {min($y0, $sy0)}]
      set x1 [expr {max($x1, $sx1)}]
      set y1 [expr {max($y1, $sy1)}]
    }
  }
  if {$x0 eq ""} {
    error "no touched net has a wire to check"
  }
  set margin [dbu 5.0]
  set_routing_layers -signal Metal2-Metal5
  file delete $out/drc_check.rpt
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $out/drc_check.rpt
  set names [lmap name $names { string map {\\ {}} $name }]
  set handle [open $out/drc_check.rpt]
  set text [read $handle]
  close $handle
  set counted {}
  set other 0
  foreach block_text [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set type [string trim [lindex [split $block_text \n] 0]]
    set nets [lsort -unique [lmap {- net} [regexp -all -inline {net:(\S+)} $block_text] { string map {\\ {}} $net }]]
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $block_text -> bx0 by0 bx1 by1 layer]} {
      error "a violation in drc_check.rpt has no box and layer: $block_text"
    }
    set mine 0
    foreach net $nets {
      if {$net in $names} {
        set mine 1
      }
    }
    if {!$mine} {
      incr other
    } else {
      lappend counted [list $type $nets $layer $bx0 $by0 $bx1 $by1 "violation type:$block_text"]
    }
  }
  return [list $counted $other]
}

# A gap narrower than the spacing between two shapes of one touched net, where a branch meets its old wire
# (a via's pad that stands 5 nm past the wire under it, say), is a notch of the merged shape. Each is
# filled with a patch of the net's own metal over the gap, as the router fills the notches of its own
# wires. Returns the count of patches.
proc mend_notches {block violations} {
  set tech [ord::get_db_tech]
  set count 0
  foreach violation $violations {
    lassign $violation type nets layer bx0 by0 bx1 by1
    if {$type ne "Metal Spacing" || [llength $nets] != 1} continue
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} continue
    add_patch [find_net $block [lindex $nets 0]] $layer [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
    incr count
  }
  return $count
}

# changed paths on the extracted final wires, setup and hold at both corners, through the points that the
# route session wrote (through.txt: spare outputs, and touched nets after "net")
# The constraints are read after the spare flip-flops took their registers' names, since the crossing's
# exceptions name the held status bits by a pattern that the renamed bit 50 joins only then.
proc time_changed_paths {block out} {
  global design corner_libs root_dir platform_dir
  set ::clock_tree_built 1
  source $platform_dir/setRC.tcl
  extract_corners $out/$design
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $out/${design}_$corner.spef
    file delete $out/timing_paths_$corner.txt
  }
  read_sdc $root_dir/constraints/ebcot_eco_func.sdc
  set handle [open $out/through.txt]
  set points [split [string trim [read $handle]] \n]
  close $handle
  set timing [open $out/timing.txt w]
  puts $timing "point\tcorner\tsetup slack ns\thold slack ns"
  foreach point $points {
    if {[lindex $point 0] eq "net"} {
      set name [lindex $point 1]
      set object [get_nets $name]
    } else {
      set name $point
      set object [get_pins $name]
    }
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
}

# The check runs in a session of its own on the attempt's written database: after the branch route the
# detailed router keeps the stage's layers, Metal2 to Metal4, and refuses the database's Metal5 guides
# (DRT-0155). Notches are mended and the check runs again; then the changed paths are timed on the final
# wires.
if {[info exists ::env(A1_CHECK)]} {
  load_kit
  read_db $out/$design.odb
  set block [ord::get_db_block]
  set names {}
  set handle [open $out/touched_nets.txt]
  gets $handle
  while {[gets $handle line] >= 0} {
    lappend names [lindex [split $line \t] 0]
  }
  close $handle
  set report [open $out/route.txt a]
  lassign [patch_rule_violations $block $names $out] counted other
  puts $report "rule check around the touched nets: [llength $counted] violations, $other not on touched nets"
  # The router's check reads the database once a session, so the mended wires are checked in the next.
  file delete $out/mended
  if {$::env(A1_CHECK) == 1} {
    set patches [mend_notches $block $counted]
    if {$patches} {
      puts $report "notches of one net filled: $patches, checked again in a session of its own"
      close $report
      write_db $out/$design.odb
      write_def $out/$design.def
      close [open $out/mended w]
      exit 0
    }
  }
  close $report
  set handle [open $out/drc.rpt a]
  puts -nonewline $handle [join [lmap violation $counted { lindex $violation 7 }] ""]
  close $handle
  if {[llength $counted]} {
    error "A1 route failed: [llength $counted] violations on touched nets in the rule check of the final wires (drc.rpt)"
  }
  time_changed_paths $block $out
  exit 0
}
# attempts
# The route holds every wire but the branches, and in A0 the router ran other nets over the pins of spares
# whose outputs were open, so a chosen spare can be out of reach. Each attempt runs in a session of its own
# from A0's database; a spare with a pin in a violation of the branch route, or on a branch left open, is set
# aside for the next attempt.
if {![info exists ::env(A1_ATTEMPT)]} {
  set aside {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $out/attempt_$attempt.log
    set failed [catch {exec env A1_ATTEMPT=$attempt A1_ASIDE=$aside openroad -no_init -no_splash -exit [info script] >& $log}]
    if {!$failed} {
      set failed [catch {exec env A1_CHECK=1 openroad -no_init -no_splash -exit [info script] >>& $log}]
    }
    if {!$failed && [file exists $out/mended]} {
      set failed [catch {exec env A1_CHECK=2 openroad -no_init -no_splash -exit [info script] >>& $log}]
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {!$failed} {
      puts "A1 attempt $attempt passed, spares set aside: [expr {[llength $aside] ? $aside : "none"}]"
      exit 0
    }
    puts "A1 attempt $attempt failed: [lindex [regexp -all -inline -line {^Error: .*$} $text] end]"
    if {![file exists $out/chosen.txt] || ![regexp {A1 route failed} $text]} {
      error "A1 attempt $attempt failed before its route checks, see $log"
    }
    set boxes {}
    set violating_nets {}
    if {[file exists $out/drc.rpt]} {
      set handle [open $out/drc.rpt]
      set report [read $handle]
      close $handle
      foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
      foreach {- net} [regexp -all -inline {net:(\S+)} $report] {
        lappend violating_nets [string map {\\ {}} $net]
      }
    }
    set open_nets [regexp -all -inline -line {^(\S+) is open after the (?:diode )?route$} $text]
    set open_nets [lmap {- net} $open_nets { set net }]
    set blamed 0
    set handle [open $out/chosen.txt]
    while {[gets $handle line] >= 0} {
      lassign $line spare x0 y0 x1 y1 nets
      set hit 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x1 + 1.0 && $bx1 >= $x0 - 1.0 && $by0 <= $y1 + 1.0 && $by1 >= $y0 - 1.0} {
          set hit 1
        }
      }
      foreach net $nets {
        if {$net in $open_nets || [string map {\\ {}} $net] in $violating_nets} {
          set hit 1
        }
      }
      if {$hit && $spare ni $aside} {
        lappend aside $spare
        incr blamed
      }
    }
    close $handle
    if {!$blamed} {
      error "A1 attempt $attempt failed, and no chosen spare lies at its violations or open branches, see $log"
    }
  }
  error "A1 route failed in four attempts, spares set aside: $aside"
}
set aside [expr {[info exists ::env(A1_ASIDE)] ? $::env(A1_ASIDE) : {}}]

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
  if {$free && [$inst getName] ni $aside} {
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

# A tap net that the RTL keeps can lose its name in the layout when repair removes the buffer that drove it.
# Its driver is then found in A0's synthesized netlist, through that buffer, and the net is the driver's
# output net in the layout.
set base_netlist [expr {[info exists ::env(A1_BASE_NETLIST)] ? $::env(A1_BASE_NETLIST) : "$build_dir/synth/$design.v"}]
set netlist_text ""

proc netlist_driver {name} {
  global base_netlist netlist_text
  if {$netlist_text eq ""} {
    set handle [open $base_netlist]
    set netlist_text [read $handle]
    close $handle
  }
  set escaped [expr {[regexp {[^A-Za-z0-9_]} $name] ? "\\$name " : $name}]
  for {set step 0} {$step < 8} {incr step} {
    set at [string first ".X($escaped)" $netlist_text]
    set pin X
    if {$at < 0} {
      set at [string first ".Y($escaped)" $netlist_text]
      set pin Y
    }
    if {$at < 0} {
      error "no driver of $name in $base_netlist"
    }
    set head [string last "\n  sg13g2_" $netlist_text $at]
    if {![regexp {^\n  (sg13g2_\S+) (\S+) \(} [string range $netlist_text $head [expr {$head + 200}]] -> master inst]} {
      error "unparsed cell before the driver of $name in $base_netlist"
    }
    if {![string match sg13g2_buf_* $master]} {
      return [list [string trimleft $inst \\] $pin]
    }
    if {![regexp {\.A\((\S+ ?)\)} [string range $netlist_text $head $at] -> escaped]} {
      error "no input of buffer $inst in $base_netlist"
    }
  }
  error "more than eight buffers drive $name in $base_netlist"
}

proc source_net {block source} {
  if {[regexp {^D:(.+)/(\w+)$} $source -> register pin]} {
    set d_net [[[find_inst $block $register] findITerm D] getNet]
    set driver [net_driver $d_net]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
      error "$source: D of $register is not driven by a mux2"
    }
    return [[[$driver getInst] findITerm $pin] getNet]
  }
  if {[string first / $source] >= 0} {
    return [[find_iterm $block $source] getNet]
  }
  set net [find_net $block $source]
  if {$net eq "NULL" && ![string match *_reg $source]} {
    lassign [netlist_driver $source] inst pin
    set driver [find_inst $block $inst]
    if {$driver eq "NULL" || [$driver findITerm $pin] eq "NULL" || [[$driver findITerm $pin] getNet] eq "NULL"} {
      error "$source: its driver $inst/$pin in A0's netlist is not in the layout"
    }
    set net [[$driver findITerm $pin] getNet]
    puts "tap net $source is [$net getName], driven by $inst/$pin"
  }
  return $net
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
      } elseif {[string first / $source] >= 0 && ![string match D:* $source]} {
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

# nets of the chosen spares before the change, their ties among them
set origin_nets [dict create]
dict for {name element} $elements {
  set inst [dict get $element spare]
  dict set origin_nets $name [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    [$iterm getNet] getName
  }]
}

# The placement stage holds the spares and their tie nets with dont_touch, which also refuses a new
# connection, so the chosen spares and their nets are released here.
dict for {name element} $elements {
  set inst [dict get $element spare]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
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
  if {[string first / $source] >= 0 && ![string match D:* $source]} {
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
  # up to the root of the net's buffer tree, then down every branch of it
  for {set step 0} {$step < 16} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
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
# The tie nets of the spares and the revision cell run over the pins of their island or pair, so a cut stub
# leaves the rest of the tie's wire across the pins that the patch takes, and the branches met it in 24 of 28
# violations on the route of the 1.2 base. A tie net that loses pins is therefore routed again whole: it
# holds a constant, stays within its island on Metal1 to Metal3 and carries no Metal5.
set rerouted_ties {}
proc spare_tie_net {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return 0
  }
  set inst [$driver getInst]
  return [expr {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [regexp {^spare_|u_revision} [$inst getName]]}]
}

set removed_layers [dict create]
dict for {net pins} $leaving {
  set graph [graph_of $net]
  if {[spare_tie_net $net]} {
    set removed [lsearch -all [dict get $graph shapes] *]
    lappend rerouted_ties $net
  } else {
    set removed [stub_shapes $net $graph $pins]
  }
  foreach i $removed {
    set layer [lindex [dict get $graph shapes] $i 1]
    if {$layer in $a1_frozen_layers} {
      error "pins leave [$net getName] on a wire that runs over $layer, which A1 may not change"
    }
    dict incr removed_layers $layer
  }
  puts $records [format "%s\tloses pins\t%s\t%s\t%s" [$net getName] [join [lmap pin $pins { pin_name $pin }] { }] \
    [wire_layers $graph] [expr {$net in $rerouted_ties ? "routed again" : "cut [llength $removed] shapes"}]]
  if {$net in $rerouted_ties} {
    odb::dbWire_destroy [$net getWire]
  } else {
    cut_shapes $net $graph $removed
  }
  dict unset graphs $net
}

# each pin onto the candidate net whose nearest Metal1-to-Metal4 tap lies closest
# The kit's fanout limit of 8 holds on every net, so a full net of a buffer tree (a reset leaf, say) takes no
# new pin; in a first trial three taps went to nets of fanout 8.
set max_fanout 8
set new_pins [dict create]
foreach join $joins {
  lassign $join iterm candidates source
  set place [pin_center $iterm]
  set best ""
  foreach net $candidates {
    set loads [llength [lmap load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set load
    }]]
    if {$loads >= $max_fanout} continue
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
  [$iterm getInst] setDoNotTouch 0
  $best setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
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

# chosen spares with their boxes in um and nets, for the next attempt if this one fails
set handle [open $out/chosen.txt w]
dict for {name element} $elements {
  set inst [dict get $element spare]
  set box [$inst getBBox]
  set nets [lsort -unique [concat [dict get $origin_nets $name] [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    [$iterm getNet] getName
  }]]]
  puts $handle [list [dict get $element spare_name] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $nets]
}
close $handle

# branch route, every other wire held
set route_report [open $out/route.txt w]
set a1_route_report $route_report
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
set iterations [expr {[info exists ::env(A1_ROUTE_ITERATIONS)] ? $::env(A1_ROUTE_ITERATIONS) : 20}]
foreach net $rerouted_ties {
  if {[llength [$net getITerms]] > 1} {
    lappend new_nets $net
  }
}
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


# antennas
check_antennas -report_file $out/antenna.rpt
set antenna_nets [dict create]
foreach name [dict keys $touched] {
  dict set antenna_nets $name [find_net $block $name]
}
set violating [violating_pins $block $out/antenna.rpt $antenna_nets]
puts $route_report "antenna: [llength $violating] pins over the ratio on touched nets"

# No cell can be added, so a pin over the ratio takes the nearest free spare diode, wired as one more
# branch of its net, and the check runs again.
if {[llength $violating] && ![llength $failures]} {
  set diode_branches {}
  set diode_pins {}
  foreach pin $violating {
    set net [$pin getNet]
    set best ""
    foreach diode [expr {[dict exists $spares diode] ? [dict get $spares diode] : {}}] {
      if {[dict exists $chosen $diode]} continue
      set distance [distance_um [pin_center $pin] [pin_center [$diode findITerm A]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend failures "no free spare diode for [pin_name $pin]"
      continue
    }
    dict set chosen $best "diode of [pin_name $pin]"
    $best setDoNotTouch 0
    $net setDoNotTouch 0
    set taps [low_taps $net [net_graph $net]]
    if {![llength $taps]} {
      lappend failures "[$net getName] has no pin wired from its driver over Metal1 to Metal4 for a diode"
      continue
    }
    set tap ""
    foreach candidate $taps {
      set distance [distance_um [pin_center $pin] [pin_center $candidate]]
      if {$tap eq "" || $distance < $tap_distance} {
        set tap $candidate
        set tap_distance $distance
      }
    }
    set diode_pin [$best findITerm A]
    $diode_pin connect $net
    lappend diode_branches [list $net $tap [list $diode_pin]]
    lappend diode_pins [format "%s\t%s\t%s\t%.1f" [pin_name $pin] [$best getName] [$net getName] $best_distance]
  }
  if {![llength $failures]} {
    set seconds [route_branches $block $diode_branches {} $out $iterations]
    puts $route_report "diode route: $seconds s"
    foreach line $diode_pins {
      puts $route_report "diode: $line"
    }
    check_antennas -report_file $out/antenna.rpt
    set violating [violating_pins $block $out/antenna.rpt $antenna_nets]
    puts $route_report "antenna after the diodes: [llength $violating] pins over the ratio on touched nets"

    # the diode route is held to the same checks as the first
    foreach name [dict keys $touched] {
      if {![net_connected [find_net $block $name]]} {
        lappend failures "$name is open after the diode route"
      }
    }
    set now_wires [wire_state $block]
    dict for {name wire} $base_wires {
      if {[dict exists $touched $name]} continue
      if {![dict exists $now_wires $name] || [dict get $now_wires $name] ne $wire} {
        lappend failures "held net $name changed its wire in the diode route"
      }
    }
    set now_frozen [frozen_shapes $block]
    foreach layer $a1_frozen_layers {
      if {[dict get $now_frozen $layer] ne [dict get $base_frozen $layer]} {
        lappend failures "shapes on $layer changed in the diode route"
      }
    }
    set handle [open $out/drc.rpt]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" $line]} {
        lappend failures "the diode route left a violation (drc.rpt)"
        break
      }
    }
    close $handle
  }
}
if {[llength $violating]} {
  lappend failures "[llength $violating] pins over the antenna ratio: [join [lmap pin $violating { pin_name $pin }] { }]"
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
if {[info exists diode_pins]} {
  foreach line $diode_pins {
    puts $patch_report "diode\t$line"
  }
}
close $patch_report

# fill stays, supplies
global_connect
write_db $out/$design.odb
write_def $out/$design.def

# points for the timing of the changed paths, for the check session
set handle [open $out/through.txt w]
dict for {name element} $elements {
  foreach iterm [[dict get $element spare] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts $handle [pin_name $iterm]
    }
  }
}
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  if {[llength [$net getITerms]] > 1} {
    puts $handle "net [$net getName]"
  }
}
close $handle
