source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "FAIL power_breakdown $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb [setting BREAKDOWN_ODB $build_dir/final/$design.odb]
set power_table [setting BREAKDOWN_POWER $root_dir/build/signoff/$design/power/instances.tsv]
set spef [setting BREAKDOWN_SPEF $root_dir/build/signoff/$design/parasitics/typ_1p20V_25C.spef]
set out_file [setting BREAKDOWN_OUT $build_dir/final/breakdown.txt]
set stdcell_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set tolerance 0.001

foreach path [list $odb $power_table $spef $stdcell_lib] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# typical views
read_liberty $stdcell_lib
set macro_libs 0
foreach master $sram_masters {
  set lib $sram_dir/lib/${master}_typ_1p20V_25C.lib
  if {[file readable $lib]} {
    read_liberty $lib
    incr macro_libs
  }
}
set_cmd_units -capacitance pF
read_db $odb
set block [ord::get_db_block]

# parasitics
set divider ""
set handle [open $spef]
for {set count 0} {$count < 200 && [gets $handle line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $handle
if {$divider eq ""} {
  fail "no *DIVIDER line in the header of $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# sign-off power table
set handle [open $power_table]
set header [split [gets $handle] \t]
foreach column {instance cell internal_w switching_w leakage_w total_w} {
  set index($column) [lsearch -exact $header $column]
  if {$index($column) < 0} {
    fail "$power_table has no column $column"
  }
}
set rows [dict create]
set table_total 0.0
set number 1
while {[gets $handle line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != [llength $header]} {
    fail "$power_table line $number has [llength $fields] fields, not [llength $header]"
  }
  foreach column {internal_w switching_w leakage_w total_w} {
    if {![string is double -strict [lindex $fields $index($column)]]} {
      fail "$power_table line $number has $column '[lindex $fields $index($column)]'"
    }
  }
  set name [lindex $fields $index(instance)]
  if {[dict exists $rows $name]} {
    fail "$power_table line $number repeats $name"
  }
  dict set rows $name [list [lindex $fields $index(cell)] [lindex $fields $index(switching_w)] \
    [lindex $fields $index(total_w)]]
  set table_total [expr {$table_total + [lindex $fields $index(total_w)]}]
}
close $handle
if {[dict size $rows] == 0} {
  fail "$power_table has no rows"
}

proc unit_of {name} {
  if {![regexp {^(u_[^.]+)\.} $name -> unit]} {
    return ""
  }
  # clock gate wrappers sit at the top beside the unit they gate
  regsub {_gate$} $unit {} unit
  return $unit
}

# instance kinds
set physical 0
set instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set master_name [$master getName]
  if {![dict exists $rows $name]} {
    fail "$name ($master_name) is missing from $power_table"
  }
  if {[lindex [dict get $rows $name] 0] ne $master_name} {
    fail "$name is [lindex [dict get $rows $name] 0] in $power_table and $master_name in $odb"
  }
  dict set rows $name [linsert [dict get $rows $name] end seen]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {_(fill|tap)} $master_name]} {
    incr physical
    continue
  }
  lappend instances $inst
  set names($inst) $name
  set unit($inst) [unit_of $name]
  if {[$master isBlock]} {
    set kind($inst) macro
  } elseif {[regexp {^sg13g2_s?df} $master_name]} {
    set kind($inst) register
  } elseif {[regexp {slgcp} $master_name]} {
    set kind($inst) gate
  } elseif {[string match clkload* $name]} {
    set kind($inst) dummy
  } else {
    set kind($inst) logic
  }
}
dict for {name row} $rows {
  if {[lindex $row end] ne "seen"} {
    fail "$name of $power_table is not in $odb"
  }
}

# clock nets
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  set sinks($net) {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend clock_output($inst) $net
      if {$kind($inst) eq "logic"} {
        set kind($inst) buffer
      }
    } else {
      lappend sinks($net) $iterm
      set clock_input($inst) $net
    }
  }
}
if {[llength $clock_nets] == 0} {
  fail "$odb has no net of sig type CLOCK"
}

proc pin_capacitance {master pin} {
  global pin_capacitances
  set key $master/$pin
  if {![info exists pin_capacitances($key)]} {
    set lib_pins [get_lib_pins -quiet */$key]
    set pin_capacitances($key) ""
    if {[llength $lib_pins] > 0} {
      set pin_capacitances($key) [get_property [lindex $lib_pins 0] capacitance]
    }
  }
  return $pin_capacitances($key)
}

# buffer levels
set level_names {trunk branch leaf}
set trunk {}
foreach port {clk_core ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "$odb has no port net $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend trunk [$iterm getInst]
    if {$port ne "clk_core"} {
      continue
    }

    # the chain down to the first branching
    set inst [$iterm getInst]
    while {[info exists clock_output($inst)]} {
      set loads [lmap load $sinks([lindex $clock_output($inst) 0]) {
        expr {$kind([$load getInst]) eq "dummy" ? [continue] : [$load getInst]}
      }]
      if {[llength $loads] != 1} {
        break
      }
      set inst [lindex $loads 0]
      if {$kind($inst) ne "buffer" || ![regexp {^(wire|delaybuf)} $names($inst)]} {
        break
      }
      lappend trunk $inst
    }
  }
}
foreach inst $instances {
  if {$kind($inst) ne "buffer"} {
    continue
  }
  set level($inst) branch
  if {[string match delaybuf_* $names($inst)] || $inst in $trunk} {
    set level($inst) trunk
    continue
  }
  foreach net $clock_output($inst) {
    foreach load $sinks($net) {
      if {$kind([$load getInst]) in {register macro}} {
        set level($inst) leaf
      }
    }
  }
}

# units of the clock tree, from the gate above each buffer or else the sinks below
proc gate_above {inst} {
  global kind clock_input unit gate_unit
  if {[info exists gate_unit($inst)]} {
    return $gate_unit($inst)
  }
  set found ""
  if {$kind($inst) eq "gate"} {
    set found $unit($inst)
  } elseif {[info exists clock_input($inst)]} {
    set driver [$clock_input($inst) getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set found [gate_above [$driver getInst]]
    }
  }
  set gate_unit($inst) $found
  return $found
}
foreach inst $instances {
  if {$kind($inst) ne "buffer"} {
    continue
  }
  if {$level($inst) eq "trunk"} {
    set unit($inst) top
    continue
  }
  set unit($inst) [gate_above $inst]
  if {$unit($inst) ne "" || $level($inst) ne "leaf"} {
    continue
  }
  set votes [dict create]
  foreach net $clock_output($inst) {
    foreach load $sinks($net) {
      set load_unit $unit([$load getInst])
      if {$kind([$load getInst]) in {register macro} && $load_unit ne ""} {
        dict incr votes $load_unit
      }
    }
  }
  set unit($inst) top
  if {[dict size $votes] > 0} {
    set unit($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
}
foreach inst $instances {
  if {$unit($inst) ne "" || ![info exists clock_input($inst)]} {
    continue
  }
  set driver [$clock_input($inst) getFirstOutput]
  if {$kind($inst) in {dummy register} && $driver ne "NULL" && $unit([$driver getInst]) ni {"" top}} {
    set unit($inst) $unit([$driver getInst])
  } elseif {$kind($inst) eq "dummy"} {
    set unit($inst) top
  }
}

# units of the rest, from the loads they drive
set frontier [lmap inst $instances { expr {$unit($inst) in {"" top} ? [continue] : $inst} }]
while {[llength $frontier] > 0} {
  set votes [dict create]
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        continue
      }
      set driver [$driver getInst]
      if {[info exists unit($driver)] && $unit($driver) eq ""} {
        dict set votes $driver $unit($inst) [expr {[dict exists $votes $driver $unit($inst)] ? \
          [dict get $votes $driver $unit($inst)] + 1 : 1}]
      }
    }
  }
  set frontier {}
  dict for {inst counts} $votes {
    set unit($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
    lappend frontier $inst
  }
}
foreach inst $instances {
  if {$unit($inst) eq ""} {
    set unit($inst) top
  }
}

# power groups
set group_of(buffer,trunk) "root and trunk"
set group_of(buffer,branch) "branch buffers"
set group_of(gate) "clock gates"
set group_of(buffer,leaf) "leaf buffers"
set group_of(dummy) "dummy loads"
set group_of(register) registers
set group_of(logic) "combinational logic"
set group_of(macro) macros
set clock_groups {"root and trunk" "branch buffers" "clock gates" "leaf buffers" "dummy loads" "clock wires" \
  "register clock pins"}
set groups [list {*}$clock_groups registers "combinational logic" macros]
set columns {clock registers logic macros}
foreach group $groups {
  set power($group) 0.0
}
set column_of(registers) registers
set column_of(combinational\ logic) logic
set column_of(macros) macros

proc add_power {group inst watts} {
  global power unit_power column_of unit
  set power($group) [expr {$power($group) + $watts}]
  set column [expr {[info exists column_of($group)] ? $column_of($group) : "clock"}]
  set key $unit($inst),$column
  set unit_power($key) [expr {([info exists unit_power($key)] ? $unit_power($key) : 0.0) + $watts}]
}

set unannotated 0
set pins_without_capacitance 0
foreach inst $instances {
  lassign [dict get $rows $names($inst)] cell switching total
  set group $group_of([expr {$kind($inst) eq "buffer" ? "buffer,$level($inst)" : $kind($inst)}])
  set kept $total

  # switching on clock nets, shared by wire and pin capacitance
  if {[info exists clock_output($inst)]} {
    set shares {}
    set capacitance 0.0
    foreach net $clock_output($inst) {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL"} {
        fail "net [$net getName] is not in the timing network"
      }
      set wire [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e12}]
      if {$wire <= 0.0 && [llength $sinks($net)] > 0} {
        incr unannotated
      }
      lappend shares [list "clock wires" $inst $wire]
      set capacitance [expr {$capacitance + $wire}]
      foreach load $sinks($net) {
        set load_inst [$load getInst]
        set pin [pin_capacitance [[$load_inst getMaster] getName] [[$load getMTerm] getName]]
        if {$pin eq ""} {
          incr pins_without_capacitance
          continue
        }
        set capacitance [expr {$capacitance + $pin}]
        if {$kind($load_inst) in {register macro}} {
          lappend shares [list "register clock pins" $load_inst $pin]
        } elseif {$kind($load_inst) eq "dummy"} {
          lappend shares [list "dummy loads" $load_inst $pin]
        }
      }
    }
    if {$capacitance > 0.0} {
      foreach share $shares {
        lassign $share share_group share_inst share_capacitance
        set watts [expr {$switching * $share_capacitance / $capacitance}]
        add_power $share_group [expr {$share_group eq "clock wires" ? $inst : $share_inst}] $watts
        set kept [expr {$kept - $watts}]
      }
    }
  }
  add_power $group $inst $kept
}
if {$unannotated > 0} {
  fail "$unannotated clock nets have no wire capacitance from $spef"
}

# area groups
set area_groups {logic flip-flops "clock tree" "hold cells" "repair buffers and upsized cells" "tie cells" \
  "antenna diodes"}
foreach group $area_groups {
  set area($group) 0.0
  set cells($group) 0
}
set macro_area 0.0
foreach inst $instances {
  set master [$inst getMaster]
  set master_name [$master getName]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$kind($inst) eq "macro"} {
    set macro_area [expr {$macro_area + $cell_area}]
    dict lappend macros $master_name $cell_area
    continue
  }
  if {[string match *antenna* $master_name]} {
    set group "antenna diodes"
  } elseif {[regexp {_tie(hi|lo)} $master_name]} {
    set group "tie cells"
  } elseif {$kind($inst) eq "register"} {
    set group flip-flops
  } elseif {$kind($inst) in {buffer gate dummy}} {
    set group "clock tree"
  } elseif {[string match hold* $names($inst)] || [string match *dlygate* $master_name]} {
    set group "hold cells"
  } elseif {[regexp {^(place|fanout|rebuffer|split|wire|max_cap|input|output|load_slew)\d} $names($inst)] || \
      ([regexp {_(\d+)$} $master_name -> drive] && $drive > 1)} {
    set group "repair buffers and upsized cells"
  } else {
    set group logic
  }
  set area($group) [expr {$area($group) + $cell_area}]
  incr cells($group)
}
set database_area [expr {[rsz::design_area] * 1e12 - $macro_area}]

# clock tree counts
set leaf_fanouts {}
set leaf_diameters {}
foreach inst $instances {
  if {$kind($inst) ne "buffer"} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set key $master_name,$level($inst)
  set buffer_count($key) [expr {[info exists buffer_count($key)] ? $buffer_count($key) + 1 : 1}]
  lappend buffer_masters $master_name
  if {$level($inst) ne "leaf"} {
    continue
  }
  foreach net $clock_output($inst) {
    lappend leaf_fanouts [llength $sinks($net)]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend leaf_diameters [ord::dbu_to_microns \
      [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  }
}

# report
set report {}
proc say {line} {
  global report
  lappend report $line
  puts $line
}

proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  foreach row [linsert $rows 0 $header] {
    set line [format "%-*s" [lindex $widths 0] [lindex $row 0]]
    foreach width [lrange $widths 1 end] cell [lrange $row 1 end] {
      append line [format "  %*s" $width $cell]
    }
    say [string trimright $line]
  }
  say ""
}

proc milliwatts {watts} { format %.2f [expr {$watts * 1e3}] }
proc percent {part whole} { format %.1f [expr {100.0 * $part / $whole}] }

say "database $odb"
say "power table $power_table"
say "parasitics $spef"
say "[dict size $rows] rows, $physical fill and tap cells, $macro_libs of [llength $sram_masters] SRAM Liberty views"
say ""

set power_rows {}
set clock_total 0.0
set power_sum 0.0
foreach group $groups {
  if {$group eq "registers"} {
    lappend power_rows [list "clock network" [milliwatts $clock_total] [percent $clock_total $table_total]]
  }
  set label [expr {$group in $clock_groups ? "  $group" : $group}]
  lappend power_rows [list $label [milliwatts $power($group)] [percent $power($group) $table_total]]
  if {$group in $clock_groups} {
    set clock_total [expr {$clock_total + $power($group)}]
  }
  set power_sum [expr {$power_sum + $power($group)}]
}
lappend power_rows [list total [milliwatts $power_sum] [percent $power_sum $table_total]]
table {"power group" mW %} $power_rows

set unit_rows {}
set units [lsort -unique [lmap key [array names unit_power] { lindex [split $key ,] 0 }]]
foreach name $units {
  set row [list $name]
  set sum 0.0
  foreach column $columns {
    set watts [expr {[info exists unit_power($name,$column)] ? $unit_power($name,$column) : 0.0}]
    lappend row [milliwatts $watts]
    set sum [expr {$sum + $watts}]
  }
  lappend unit_rows [concat $row [milliwatts $sum] [percent $sum $table_total]]
}
set row [list total]
foreach column $columns {
  set watts 0.0
  foreach name $units {
    if {[info exists unit_power($name,$column)]} {
      set watts [expr {$watts + $unit_power($name,$column)}]
    }
  }
  lappend row [milliwatts $watts]
}
lappend unit_rows [concat $row [milliwatts $power_sum] [percent $power_sum $table_total]]
table [concat unit $columns {total %}] $unit_rows

set area_rows {}
set area_sum 0.0
set cell_sum 0
foreach group $area_groups {
  lappend area_rows [list $group $cells($group) [format %.0f $area($group)] [percent $area($group) $database_area]]
  set area_sum [expr {$area_sum + $area($group)}]
  incr cell_sum $cells($group)
}
lappend area_rows [list total $cell_sum [format %.0f $area_sum] [percent $area_sum $database_area]]
table {"cell kind" cells um2 %} $area_rows

set macro_rows {}
dict for {master_name areas} $macros {
  lappend macro_rows [list $master_name [llength $areas] [format %.0f [tcl::mathop::+ {*}$areas]]]
}
lappend macro_rows [list total [llength [concat {*}[dict values $macros]]] [format %.0f $macro_area]]
table {macro count um2} $macro_rows

set buffer_rows {}
foreach master_name [lsort -unique $buffer_masters] {
  set row [list $master_name]
  foreach level_name $level_names {
    lappend row [expr {[info exists buffer_count($master_name,$level_name)] ? $buffer_count($master_name,$level_name) : 0}]
  }
  lappend buffer_rows $row
}
table {"clock buffer" "root and trunk" branch leaf} $buffer_rows

set gate_count [llength [lmap inst $instances { expr {$kind($inst) eq "gate" ? $inst : [continue]} }]]
set dummy_count [llength [lmap inst $instances { expr {$kind($inst) eq "dummy" ? $inst : [continue]} }]]
say "clock gates $gate_count, dummy loads $dummy_count"
say [format "leaf buffers %d, fanout mean %.1f max %d, cluster half-perimeter mean %.1f um" \
  [llength $leaf_fanouts] [expr {[tcl::mathop::+ {*}$leaf_fanouts] / double([llength $leaf_fanouts])}] \
  [tcl::mathfunc::max {*}$leaf_fanouts] \
  [expr {[tcl::mathop::+ {*}$leaf_diameters] / double([llength $leaf_diameters])}]]
if {$pins_without_capacitance > 0} {
  say "$pins_without_capacitance clock net loads have no Liberty capacitance and take no pin share"
}
say ""

# totals
set failures {}
set power_error [expr {abs($power_sum - $table_total) / $table_total}]
set area_error [expr {abs($area_sum - $database_area) / $database_area}]
say [format "power %.2f mW against the table's %.2f mW, area %.0f um2 against the database's %.0f um2" \
  [expr {$power_sum * 1e3}] [expr {$table_total * 1e3}] $area_sum $database_area]
if {$power_error > $tolerance} {
  lappend failures [format "power differs by %.3f%%" [expr {100.0 * $power_error}]]
}
if {$area_error > $tolerance} {
  lappend failures [format "area differs by %.3f%%" [expr {100.0 * $area_error}]]
}
if {[llength $failures] == 0} {
  say "PASS power_breakdown"
} else {
  say "FAIL power_breakdown [join $failures {, }]"
}

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts $handle [join $report \n]
close $handle
exit [expr {[llength $failures] > 0}]
