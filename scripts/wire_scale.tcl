if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source [file join [file dirname [info script]] .. flow setup.tcl]
set script [file normalize [info script]]
set grt_odb [expr {[info exists ::env(WIRE_SCALE_GRT_ODB)] ? $::env(WIRE_SCALE_GRT_ODB) : "$build_dir/grt/$design.odb"}]
set route_odb [expr {[info exists ::env(WIRE_SCALE_ROUTE_ODB)] ? $::env(WIRE_SCALE_ROUTE_ODB) : "$build_dir/route/$design.odb"}]
set spef [expr {[info exists ::env(WIRE_SCALE_SPEF)] ? $::env(WIRE_SCALE_SPEF) : "$build_dir/hold/route.spef"}]
set work [expr {[info exists ::env(WIRE_SCALE_DIR)] ? $::env(WIRE_SCALE_DIR) : "$build_dir/wire_scale"}]
set step [expr {[info exists ::env(WIRE_SCALE_STEP)] ? $::env(WIRE_SCALE_STEP) : "nets"}]

# sign-off capacitance per corner, from the C_UNIT line of the extraction
set corner_factors {slow 1.12 fast 0.88}
set long_net_um 50.0
set near_worst_ns 1.0

proc fail {reason} {
  puts "FAIL wire_scale $reason"
  exit 1
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc plain {name} {
  string map {\\ {}} $name
}

# wire capacitance (pF) and resistance (ohm) of every net in a SPEF file
proc spef_nets {path} {
  set channel [open $path]
  set names [dict create]
  set nets [dict create]
  set capacitance_unit 1.0
  set resistance_unit 1.0
  set net ""
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*D_NET *} {
        set net [lindex $line 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [plain $net]
        set capacitance [expr {[lindex $line 2] * $capacitance_unit}]
        set resistance 0.0
        set section ""
      }
      {\*RES*} {
        set section res
      }
      {\*CAP*} -
      {\*CONN*} {
        set section ""
      }
      {\*END*} {
        if {$net ne ""} {
          dict set nets $net [list $capacitance [expr {$resistance * $resistance_unit}]]
        }
        set net ""
        set section ""
      }
      {\*C_UNIT *} {
        set capacitance_unit [expr {[lindex $line 1] * [dict get {PF 1.0 FF 1e-3 NF 1e3} [lindex $line 2]]}]
      }
      {\*R_UNIT *} {
        set resistance_unit [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $line 2]]}]
      }
      {\*[0-9]* *} {
        if {$net eq ""} {
          dict set names [lindex $line 0] [lindex $line 1]
        }
      }
      default {
        if {$net ne "" && $section eq "res" && [llength $line] >= 4} {
          set resistance [expr {$resistance + [lindex $line 3]}]
        }
      }
    }
  }
  close $channel
  return $nets
}

# signal and clock nets of the block with their pins
proc write_net_pins {path {with_load 0}} {
  set handle [open $path w]
  set scene [sta::find_scene slow]
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [plain [$bterm getName]]
    }
    set load 0.0
    if {$with_load} {
      set load [expr {[[sta::find_net [$net getName]] pin_capacitance $scene max] * 1e12}]
    }
    puts $handle [list [plain [$net getName]] $type [lsort $pins] $load]
  }
  close $handle
}

proc read_lengths {path} {
  set lengths [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(grt|drt): (\S+) (\S+)} $line -> tool name length]} {
      dict set lengths [plain $name] $length
    }
  }
  close $channel
  return $lengths
}

proc read_functional_sdc {} {
  global sdc_func
  set ::clock_tree_built 1
  read_sdc $sdc_func
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# worst slack of every endpoint at one corner
proc write_endpoint_slacks {path_delay corner path} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  if {![dict size $slacks]} {
    fail "no $path_delay endpoints timed at $corner"
  }
  set handle [open $path w]
  dict for {endpoint slack} $slacks {
    puts $handle [list $endpoint $slack]
  }
  close $handle
}

proc read_slacks {path} {
  set channel [open $path]
  set slacks [dict create]
  while {[gets $channel line] >= 0} {
    dict set slacks {*}$line
  }
  close $channel
  return $slacks
}

proc run_session {step log} {
  global script
  set ::env(WIRE_SCALE_STEP) $step
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $script > $log 2>@1} message]} {
    fail "session $step failed, see $log: [lindex [split $message \n] 0]"
  }
}

proc read_grt_db {} {
  global grt_odb
  read_db $grt_odb
  if {![grt::have_routes]} {
    fail "$grt_odb holds no global routes"
  }
}

# inputs
foreach file [list $grt_odb $route_odb $spef] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $work

switch $step {
  route_nets {
    load_kit
    read_db $route_odb
    write_net_pins $work/route_pins.txt
    report_wire_length -net [get_nets *] -detailed_route -file $work/route_lengths.csv
  }

  route_timing {
    # extraction at each corner's sign-off capacitance
    set source [open $spef]
    set text [read $source]
    close $source
    load_kit
    read_db $route_odb
    read_functional_sdc
    dict for {corner factor} $corner_factors {
      set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text_scaled]
      if {$scaled != 1} {
        fail "no C_UNIT 1 PF line in $spef"
      }
      set handle [open $work/route_$corner.spef w]
      puts -nonewline $handle $text_scaled
      close $handle
      unset text_scaled
      read_spef -corner $corner $work/route_$corner.spef
    }
    unset text
    write_endpoint_slacks max slow $work/route_setup.txt
    write_endpoint_slacks min fast $work/route_hold.txt
  }

  nets {
    run_session route_nets $work/route_nets.log

    # estimate on the global routes with the platform's layer values
    load_kit
    read_grt_db
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing -spef_file $work/estimate.spef
    write_net_pins $work/grt_pins.txt 1
    report_wire_length -net [get_nets *] -global_route -file $work/grt_lengths.csv

    set estimate [spef_nets $work/estimate_slow.spef]
    set extracted [spef_nets $spef]
    set grt_lengths [read_lengths $work/grt_lengths.csv]
    set route_lengths [read_lengths $work/route_lengths.csv]
    set route_pins [dict create]
    set channel [open $work/route_pins.txt]
    while {[gets $channel line] >= 0} {
      dict set route_pins [lindex $line 0] [lindex $line 2]
    }
    close $channel

    # nets with the same name and pins in both databases
    set matched {signal 0 clock 0}
    set unmatched 0
    set sums [dict create]
    foreach type {signal clock} {
      foreach key {estimate_c extracted_c estimate_r extracted_r grt_length route_length} {
        dict set sums $type $key 0.0
        dict set sums ${type}_long $key 0.0
      }
    }
    set capacitance_ratios {}
    set resistance_ratios {}
    set length_ratios {}
    set long_loads {}
    set channel [open $work/grt_pins.txt]
    while {[gets $channel line] >= 0} {
      lassign $line name type pins load
      if {![dict exists $route_pins $name] || [dict get $route_pins $name] ne $pins ||
          ![dict exists $estimate $name] || ![dict exists $extracted $name] ||
          ![dict exists $grt_lengths $name] || ![dict exists $route_lengths $name]} {
        incr unmatched
        continue
      }
      lassign [dict get $estimate $name] estimate_c estimate_r
      lassign [dict get $extracted $name] extracted_c extracted_r
      set grt_length [dict get $grt_lengths $name]
      set route_length [dict get $route_lengths $name]
      set type [string tolower $type]
      dict incr matched $type
      set groups [list $type]
      if {$route_length > $long_net_um} {
        lappend groups ${type}_long
      }
      foreach group $groups {
        foreach key {estimate_c extracted_c estimate_r extracted_r grt_length route_length} {
          dict set sums $group $key [expr {[dict get $sums $group $key] + [set $key]}]
        }
      }
      if {$type eq "signal" && $route_length > $long_net_um && $estimate_c > 0 && $estimate_r > 0 && $grt_length > 0} {
        lappend capacitance_ratios [expr {$extracted_c / $estimate_c}]
        lappend resistance_ratios [expr {$extracted_r / $estimate_r}]
        lappend length_ratios [expr {$grt_length / $route_length}]
        lappend long_loads [list $estimate_c $extracted_c $load]
      }
    }
    close $channel
    if {[dict get $matched signal] == 0 || [llength $capacitance_ratios] == 0} {
      fail "no signal net matched between $grt_odb and $route_odb"
    }

    # figures
    puts [format "nets matched signal %d clock %d, unmatched %d, long signal nets %d" \
      [dict get $matched signal] [dict get $matched clock] $unmatched [llength $capacitance_ratios]]
    foreach group {signal signal_long clock} {
      set sum [dict get $sums $group]
      if {[dict get $sum estimate_c] <= 0} continue
      puts [format "%-12s estimate %.1f pF extracted %.1f pF ratio %.3f | estimate %.0f kohm extracted %.0f kohm ratio %.3f | global route %.3f m detailed route %.3f m ratio %.3f" \
        $group [dict get $sum estimate_c] [dict get $sum extracted_c] \
        [expr {[dict get $sum extracted_c] / [dict get $sum estimate_c]}] \
        [expr {[dict get $sum estimate_r] / 1e3}] [expr {[dict get $sum extracted_r] / 1e3}] \
        [expr {[dict get $sum extracted_r] / [dict get $sum estimate_r]}] \
        [expr {[dict get $sum grt_length] / 1e6}] [expr {[dict get $sum route_length] / 1e6}] \
        [expr {[dict get $sum grt_length] / [dict get $sum route_length]}]]
    }
    foreach {label values} [list "capacitance extracted/estimate" $capacitance_ratios \
        "resistance extracted/estimate" $resistance_ratios "length global/detailed" $length_ratios] {
      puts [format "%-32s per net over %.0f um: mean %.3f p10 %.3f median %.3f p90 %.3f p95 %.3f" $label $long_net_um \
        [mean $values] [percentile $values 0.10] [percentile $values 0.50] [percentile $values 0.90] [percentile $values 0.95]]
    }

    # scales that match the totals of the signal nets
    set signal [dict get $sums signal]
    set capacitance_scale [expr {[dict get $signal extracted_c] / [dict get $signal estimate_c]}]
    set resistance_scale [expr {[dict get $signal extracted_r] / [dict get $signal estimate_r]}]
    puts [format "capacitance_scale %.3f (slow %.3f fast %.3f with the sign-off corner factors)" $capacitance_scale \
      [expr {$capacitance_scale * [dict get $corner_factors slow]}] [expr {$capacitance_scale * [dict get $corner_factors fast]}]]
    puts [format "resistance_scale %.3f" $resistance_scale]

    # margins from long nets: wire alone, and wire with the pins that the limits also see
    set load_ratios [lmap entry $long_loads {
      lassign $entry estimate_c extracted_c load
      expr {($extracted_c + $load) / ($estimate_c * $capacitance_scale + $load)}
    }]
    puts [format "wire capacitance over scaled estimate, long nets: p95 %.3f, margin %.0f%%" \
      [expr {[percentile $capacitance_ratios 0.95] / $capacitance_scale}] \
      [expr {100.0 * ([percentile $capacitance_ratios 0.95] / $capacitance_scale - 1.0)}]]
    puts [format "load capacitance over scaled estimate, long nets: mean %.3f median %.3f p90 %.3f p95 %.3f, margin %.0f%%" \
      [mean $load_ratios] [percentile $load_ratios 0.50] [percentile $load_ratios 0.90] [percentile $load_ratios 0.95] \
      [expr {100.0 * ([percentile $load_ratios 0.95] - 1.0)}]]
    set handle [open $work/scale.txt w]
    puts $handle [list $capacitance_scale $resistance_scale]
    close $handle
  }

  timing {
    if {[info exists ::env(WIRE_SCALE_CAPACITANCE)]} {
      set capacitance_scale $::env(WIRE_SCALE_CAPACITANCE)
      set resistance_scale [expr {[info exists ::env(WIRE_SCALE_RESISTANCE)] ? $::env(WIRE_SCALE_RESISTANCE) : 1.0}]
    } elseif {[file readable $work/scale.txt]} {
      set handle [open $work/scale.txt]
      lassign [read $handle] capacitance_scale resistance_scale
      close $handle
    } else {
      fail "no scale: run the nets step first or set WIRE_SCALE_CAPACITANCE"
    }

    # WIRE_SCALE_BY_CORNER=1 applies the sign-off corner factors on top of the scale
    set corner_scales [dict create]
    foreach corner [dict keys $corner_libs] {
      set factor 1.0
      if {[info exists ::env(WIRE_SCALE_BY_CORNER)] && $::env(WIRE_SCALE_BY_CORNER)} {
        set factor [dict get $corner_factors $corner]
      }
      dict set corner_scales $corner [expr {$capacitance_scale * $factor}]
    }
    run_session route_timing $work/route_timing.log

    # global routes with the scaled layer values, as flow/wire_rc.tcl sets them
    load_kit
    read_grt_db
    read_functional_sdc
    source $platform_dir/setRC.tcl
    foreach corner [dict keys $corner_libs] {
      set scene [sta::find_scene $corner]
      foreach name $signal_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set resistance [est::layer_resistance $layer $scene]
        set capacitance [est::layer_capacitance $layer $scene]
        set_layer_rc -layer $name -corner $corner -resistance [expr {$resistance * 1e-9 * $resistance_scale}] \
          -capacitance [expr {$capacitance * 1e6 * [dict get $corner_scales $corner]}]
      }
    }
    estimate_parasitics -global_routing
    write_endpoint_slacks max slow $work/grt_setup.txt
    write_endpoint_slacks min fast $work/grt_hold.txt

    # estimate minus extraction per endpoint
    puts [format "scales capacitance slow %.3f fast %.3f resistance %.3f" [dict get $corner_scales slow] \
      [dict get $corner_scales fast] $resistance_scale]
    foreach check {setup hold} {
      set estimate [read_slacks $work/grt_$check.txt]
      set extracted [read_slacks $work/route_$check.txt]
      set worst [tcl::mathfunc::min {*}[dict values $extracted]]
      set ranked [lsort -real -stride 2 -index 1 [dict get $extracted]]
      foreach {label count limit} [list "worst 3000" 3000 1e9 "within $near_worst_ns ns" 1000000 [expr {$worst + $near_worst_ns}]] {
        set differences {}
        foreach {endpoint slack} [lrange $ranked 0 [expr {2 * $count - 1}]] {
          if {$slack > $limit || ![dict exists $estimate $endpoint]} continue
          lappend differences [expr {[dict get $estimate $endpoint] - $slack}]
        }
        if {![llength $differences]} {
          fail "$check: no endpoint timed in both sessions"
        }
        puts [format "%-5s %-14s endpoints %5d extracted worst %.3f estimate worst %.3f difference mean %+.3f p5 %+.3f median %+.3f p95 %+.3f max %+.3f" \
          $check $label [llength $differences] $worst [tcl::mathfunc::min {*}[dict values $estimate]] [mean $differences] \
          [percentile $differences 0.05] [percentile $differences 0.50] [percentile $differences 0.95] \
          [tcl::mathfunc::max {*}$differences]]
      }
    }
  }

  default {
    fail "unknown step $step"
  }
}
