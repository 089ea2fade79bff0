source [file join [file dirname [info script]] .. flow setup.tcl]
set odb [expr {[info exists ::env(CLOCK_TREE_ODB)] ? $::env(CLOCK_TREE_ODB) : "$build_dir/final/$design.odb"}]
set insertion_limit 3.0
set skew_limit 0.6
set corners {slow fast}

# Each corner is timed in a session of its own, because latencies mix when several corners are loaded.
if {![info exists ::env(CLOCK_TREE_CORNER)]} {
  if {![file exists $odb]} {
    puts "FAIL clock_tree no database $odb"
    exit 1
  }
  set results [dict create]
  foreach corner $corners {
    file mkdir $build_dir/clock_tree
    set log $build_dir/clock_tree/$corner.log
    catch {exec env CLOCK_TREE_CORNER=$corner CLOCK_TREE_ODB=$odb timeout 3600 \
      openroad -no_init -no_splash -exit [info script] >& $log}
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
      if {[string match "corner *" $line] || [string match "  *" $line] || [string match "note: *" $line]} {
        puts $line
      }
    }
    if {![regexp -line {^RESULT corner (\S+) sinks (\d+) max (\S+) min (\S+) spread (\S+)$} $text -> name sinks max min spread] || $name ne $corner} {
      puts "FAIL clock_tree no result for the $corner corner, see $log"
      exit 1
    }
    dict set results $corner [list $max $min $spread $sinks]
  }

  # verdict over both corners
  set failures {}
  set figures {}
  dict for {corner values} $results {
    lassign $values max min spread sinks
    lappend figures [format "%s insertion %.3f-%.3f ns spread %.3f ns" $corner $min $max $spread]
    if {$max > $insertion_limit} {
      lappend failures [format "%s insertion %.3f ns over %.1f" $corner $max $insertion_limit]
    }
    if {$spread > $skew_limit} {
      lappend failures [format "%s skew %.3f ns over %.1f" $corner $spread $skew_limit]
    }
  }
  if {[dict get $results slow] eq [dict get $results fast]} {
    lappend failures "the fast corner gives the slow corner's figures"
  } elseif {[lindex [dict get $results fast] 0] >= [lindex [dict get $results slow] 0]} {
    lappend failures "the fast corner's insertion is not below the slow corner's"
  }
  puts "skew is the spread of clk_core arrival times over every flop and SRAM clock pin, without derates"
  if {[llength $failures] == 0} {
    puts "PASS clock_tree [join $figures {, }] (limits $insertion_limit and $skew_limit ns)"
    exit 0
  }
  puts "FAIL clock_tree [join $failures {, }]; [join $figures {, }]"
  exit 1
}

# one corner
set corner $::env(CLOCK_TREE_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Derates are left out, so that the figures are the tree's own delays at this corner.
unset_timing_derate

# parasitics: extracted if beside the database, else estimated from placement
set spefs [glob -nocomplain [file dirname $odb]/*.spef]
set spef [lsearch -inline -all $spefs *$corner*]
if {[llength $spef] != 1 && [llength $spefs] == 1} {
  set spef $spefs
}
if {[llength $spef] == 1} {
  read_spef [lindex $spef 0]
  puts "note: parasitics from [lindex $spef 0]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
}

# arrival at every clk_core sink, flops and SRAM clock pins
set arrivals {}
set macro_pins 0
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "ERROR no clock arrival at [get_full_name $pin]"
    exit 1
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    incr macro_pins
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
if {[llength $arrivals] == 0 || $macro_pins == 0} {
  puts "ERROR clk_core reaches [llength $arrivals] sinks, $macro_pins of them SRAM clock pins"
  exit 1
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]

puts [format "corner %s: %d sinks (%d SRAM clock pins), insertion %.3f to %.3f ns, spread %.3f ns" \
  $corner [llength $arrivals] $macro_pins $earliest $latest [expr {$latest - $earliest}]]
foreach item [lrange [lreverse $arrivals] 0 4] {
  puts [format "  latest   %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
}
foreach item [lrange $arrivals 0 4] {
  puts [format "  earliest %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
}
# every sink by its cell's place, for a comparison that survives renamed cells
if {[info exists ::env(CLOCK_TREE_SINKS)]} {
  set handle [open $::env(CLOCK_TREE_SINKS) w]
  foreach item $arrivals {
    set pin [get_pins [lindex $item 0]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    puts $handle [format "%d,%d,%s %.4f %s" {*}[$inst getLocation] [regsub {^.*/} [lindex $item 0] {}] \
      [lindex $item 1] [lindex $item 0]]
  }
  close $handle
}

puts [format "RESULT corner %s sinks %d max %.4f min %.4f spread %.4f" \
  $corner [llength $arrivals] $latest $earliest [expr {$latest - $earliest}]]
