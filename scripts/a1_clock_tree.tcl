# Revision A1 edits no clock net, so every clk_core sink must keep its arrival within 20 ps of A0's at the
# slow and fast corners. Sinks are matched by their cell's place and pin, since A1 renames the spare
# flip-flops that it uses.
set script_dir [file dirname [file normalize [info script]]]
set base_odb [expr {[info exists ::env(A1_BASE_ODB)] ? $::env(A1_BASE_ODB) : "build/ebcot_eco/final/ebcot.odb"}]
set a1_odb [expr {[info exists ::env(A1_ODB)] ? $::env(A1_ODB) : "build/ebcot_a1/final/ebcot.odb"}]
set out [file join [file dirname [file dirname $a1_odb]] a1_clock_tree]
set tolerance 0.020
set corners {slow fast}

proc fail {message} {
  puts "FAIL a1_clock_tree $message"
  exit 1
}

# sink key -> arrival, from one database at one corner
proc measure {odb corner label} {
  global script_dir out
  if {![file exists $odb]} {
    fail "no database $odb"
  }
  set log $out/${label}_$corner.log
  set sinks $out/${label}_$corner.sinks
  file delete $sinks
  catch {exec env CLOCK_TREE_CORNER=$corner CLOCK_TREE_ODB=$odb CLOCK_TREE_SINKS=$sinks timeout 3600 \
    openroad -no_init -no_splash -exit $script_dir/clock_tree.tcl >& $log}
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^RESULT corner (\S+) sinks (\d+) } $text -> name count] || $name ne $corner} {
    fail "no result for $odb at the $corner corner, see $log"
  }
  if {![regexp -line {^note: parasitics from \S+\.spef$} $text]} {
    fail "$odb is not extracted at the $corner corner, see $log"
  }
  if {![file exists $sinks]} {
    fail "no sink list for $odb at the $corner corner"
  }
  set arrivals [dict create]
  set handle [open $sinks]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> key arrival pin]} {
      fail "unparsed line in $sinks: $line"
    }
    dict set arrivals $key $arrival
    set ::pin_name($key) $pin
  }
  close $handle
  if {[dict size $arrivals] != $count} {
    fail "$sinks holds [dict size $arrivals] sinks, the log $count"
  }
  return $arrivals
}

file mkdir $out
set failures {}
set figures {}
foreach corner $corners {
  set base [measure $base_odb $corner base]
  set a1 [measure $a1_odb $corner a1]
  if {[dict size $base] != [dict size $a1]} {
    lappend failures "$corner: [dict size $a1] sinks against A0's [dict size $base]"
  }
  set largest 0.0
  set worst "no sink"
  set moved 0
  dict for {key arrival} $base {
    if {![dict exists $a1 $key]} {
      lappend failures "$corner: A0's sink at $key is not a sink in A1"
      continue
    }
    set change [expr {[dict get $a1 $key] - $arrival}]
    if {abs($change) > abs($largest)} {
      set largest $change
      set worst $::pin_name($key)
    }
    if {abs($change) > $tolerance} {
      incr moved
    }
  }
  if {$moved} {
    lappend failures [format "%s: %d sinks moved more than %.0f ps" $corner $moved [expr {1000 * $tolerance}]]
  }
  lappend figures [format "%s %d sinks, largest change %+.4f ns at %s" $corner [dict size $base] $largest $worst]
}
if {[llength $failures]} {
  fail "[join $failures {, }]; [join $figures {; }]"
}
puts "PASS a1_clock_tree [join $figures {; }] (tolerance [expr {1000 * $tolerance}] ps)"
