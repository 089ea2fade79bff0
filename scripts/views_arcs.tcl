source [file join [file dirname [info script]] .. flow setup.tcl]

set revision [expr {[info exists ::env(ARCS_REVISION)] ? $::env(ARCS_REVISION) : $design}]
# revision A1 is timed with the constraints of the integrated A0, on whose database it is built
set timing_revision [expr {$revision eq "${design}_a1" ? "${design}_eco" : $revision}]
set mode [expr {[info exists ::env(ARCS_MODE)] ? $::env(ARCS_MODE) : "func"}]
set views [expr {[info exists ::env(ARCS_VIEWS)] ? $::env(ARCS_VIEWS) \
  : [file join [file dirname $build_dir] $revision views]}]
set final_dir [expr {[info exists ::env(ARCS_FINAL)] ? $::env(ARCS_FINAL) \
  : [file join [file dirname $build_dir] $revision final]}]

proc fail {message} {
  puts "FAIL views_arcs: $message"
  exit 1
}

# corners, each in a session of its own
if {![info exists ::env(ARCS_CORNER)]} {
  set status 0
  foreach corner {slow typical fast} {
    if {[catch {exec env ARCS_CORNER=$corner openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  exit $status
}
set corner $::env(ARCS_CORNER)

set odb $final_dir/$design.odb
set spef $views/${design}_$corner.spef
set model $views/${design}_${mode}_$corner.lib
set sdc $root_dir/constraints/${timing_revision}_$mode.sdc
foreach file [list $odb $spef $model $sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# model tables
# A table of the model is read at the output load by linear interpolation over its one index, and
# extrapolated beyond its ends as the timer does.
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  return ""
}

proc table_value {timing table load} {
  set start [string first "$table\(" $timing]
  if {$start < 0} {
    return ""
  }
  set body [group_body $timing $start]
  if {![regexp {values\("([^"]*)"\)} $body -> values]} {
    return ""
  }
  set values [split [string map {" " ""} $values] ,]
  if {![regexp {index_1\("([^"]*)"\)} $body -> index]} {
    return [lindex $values 0]
  }
  set index [split [string map {" " ""} $index] ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc model_arc {pin related type table load} {
  global model_text
  set start [string first "pin(\"$pin\")" $model_text]
  if {$start < 0} {
    return ""
  }
  set body [group_body $model_text $start]
  set from 0
  while {[set start [string first "timing()" $body $from]] >= 0} {
    set timing [group_body $body $start]
    set from [expr {$start + [string length $timing]}]
    set related_ok [expr {$related eq "" ? ![regexp {related_pin} $timing] : [regexp "related_pin *: *\"$related\";" $timing]}]
    if {$related_ok && [regexp "timing_type *: *$type;" $timing]} {
      return [table_value $timing $table $load]
    }
  }
  return ""
}

set handle [open $model]
set model_text [read $handle]
close $handle

# database with the corner's parasitics
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
set libs [dict create \
  slow [dict get $corner_libs slow] \
  typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    {*}[lmap master $sram_masters { string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib }]] \
  fast [dict get $corner_libs fast]]
define_corners $corner
foreach lib [dict get $libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $odb

# The model is written without port drivers and derates, so the constraints are read without them first and
# they are applied for the second set of figures.
set ::held {}
foreach command {set_driving_cell set_timing_derate} {
  rename ::$command ::arcs_$command
  proc ::$command {args} [format {lappend ::held [list %s {*}$args]} $command]
}
set ::clock_tree_built 1
read_sdc $sdc
foreach command {set_driving_cell set_timing_derate} {
  rename ::$command {}
  rename ::arcs_$command ::$command
}
if {[llength $::held] == 0} {
  fail "no driver or derate found in $sdc"
}
set output_load 0.015
set_load $output_load [all_outputs]
sta::set_analysis_type_cmd on_chip_variation
read_spef -corner $corner $spef

proc arrival {port delay} {
  set path [find_timing_paths -to $port -path_delay $delay]
  if {[llength $path] != 1} {
    fail "no $delay path to [get_full_name $port]"
  }
  expr {[$path data_arrival_time] * 1e9}
}

# latency of a clock at its sinks, rising edge
proc clock_tree {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4
  set text [sta::redirect_string_end]
  set start [string first "rise -> rise" $text]
  set end [string first "fall -> fall" $text]
  if {$start < 0 || $end < $start
      || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} [string range $text $start $end] -> early late]} {
    fail "no latency of $clock in its report"
  }
  list $early $late
}

# ports: t2_valid and the slowest tier-2 and truncation outputs
set ports [dict create t2_valid [get_ports t2_valid]]
foreach pattern {t2_* tr_*} {
  set slowest ""
  set worst -1e9
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set value [arrival $port max]
    if {$value > $worst} {
      set worst $value
      set slowest $port
    }
  }
  if {$slowest eq ""} {
    fail "no output $pattern"
  }
  dict set ports [get_full_name $slowest] $slowest
}

proc measure {} {
  global ports
  set figures [dict create]
  dict for {name port} $ports {
    dict set figures $name [list [arrival $port max] [arrival $port min]]
  }
  foreach clock {clk_core ring_clk} {
    dict set figures $clock [clock_tree $clock]
  }
  return $figures
}

set as_modelled [measure]

foreach call $::held {
  {*}$call
}
read_spef -corner $corner $spef
set as_signed_off [measure]

# report
puts [format "views_arcs %s %s %s: %s against %s, outputs at %.0f fF" $revision $mode $corner \
  [file tail $model] [file tail $spef] [expr {$output_load * 1000}]]
puts [format "%-22s %17s %21s %23s" "clock to output, ns" "model rise/fall" "as modelled max/min" "as signed off max/min"]
foreach name [dict keys $ports] {
  set rise [model_arc $name clk_core rising_edge cell_rise $output_load]
  set fall [model_arc $name clk_core rising_edge cell_fall $output_load]
  foreach value [list $rise $fall {*}[dict get $as_modelled $name] {*}[dict get $as_signed_off $name]] {
    if {![string is double -strict $value]} {
      fail "figure missing for $name"
    }
  }
  puts [format "%-22s %8.4f %8.4f     %8.4f %8.4f       %8.4f %8.4f" $name $rise $fall {*}[dict get $as_modelled $name] \
    {*}[dict get $as_signed_off $name]]
}
puts [format "%-22s %17s %21s %23s" "clock tree, ns" "model min/max" "as modelled min/max" "as signed off min/max"]
foreach clock {clk_core ring_clk} {
  set early [model_arc $clock "" min_clock_tree_path cell_rise $output_load]
  set late [model_arc $clock "" max_clock_tree_path cell_rise $output_load]
  foreach value [list $early $late {*}[dict get $as_modelled $clock] {*}[dict get $as_signed_off $clock]] {
    if {![string is double -strict $value]} {
      fail "figure missing for the $clock tree"
    }
  }
  puts [format "%-22s %8.4f %8.4f     %8.4f %8.4f       %8.4f %8.4f" $clock $early $late {*}[dict get $as_modelled $clock] \
    {*}[dict get $as_signed_off $clock]]
}
puts "PASS views_arcs $revision $mode $corner"
