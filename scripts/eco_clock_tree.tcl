# Compares the ECO's clk_core insertion and skew with the base's at the slow and fast corners. Each database
# and corner is timed by scripts/clock_tree.tcl in a session of its own, so both are measured alike.
set script_dir [file dirname [file normalize [info script]]]
set base_odb [expr {[info exists ::env(ECO_BASE_ODB)] ? $::env(ECO_BASE_ODB) : "build/ebcot/final/ebcot.odb"}]
set eco_odb [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "build/ebcot_eco/final/ebcot.odb"}]
set out [file join [file dirname [file dirname $eco_odb]] eco_clock_tree]
set tolerance 0.020
set corners {slow fast}

proc fail {message} {
  puts "FAIL eco_clock_tree $message"
  exit 1
}

# {sinks max min spread parasitics} of one database at one corner
proc measure {odb corner log} {
  global script_dir
  if {![file exists $odb]} {
    fail "no database $odb"
  }
  catch {exec env CLOCK_TREE_CORNER=$corner CLOCK_TREE_ODB=$odb timeout 3600 \
    openroad -no_init -no_splash -exit $script_dir/clock_tree.tcl >& $log}
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^RESULT corner (\S+) sinks (\d+) max (\S+) min (\S+) spread (\S+)$} $text -> name sinks max min spread] || $name ne $corner} {
    fail "no result for $odb at the $corner corner, see $log"
  }
  if {![regexp -line {^note: parasitics (.*)$} $text -> parasitics]} {
    fail "no parasitics note for $odb at the $corner corner, see $log"
  }
  regsub {^from .*\.spef$} $parasitics {extracted} parasitics
  return [list $sinks $max $min $spread $parasitics]
}

file mkdir $out
set failures {}
set figures {}
foreach corner $corners {
  lassign [measure $base_odb $corner $out/base_$corner.log] base_sinks base_max base_min base_spread base_parasitics
  lassign [measure $eco_odb $corner $out/eco_$corner.log] eco_sinks eco_max eco_min eco_spread eco_parasitics
  lappend figures [format "%s insertion %.3f-%.3f ns against %.3f-%.3f, spread %.3f against %.3f ns, %d sinks, %s" \
    $corner $eco_min $eco_max $base_min $base_max $eco_spread $base_spread $eco_sinks $eco_parasitics]
  if {$base_parasitics ne $eco_parasitics} {
    lappend failures "$corner parasitics differ: base $base_parasitics, ECO $eco_parasitics"
  }
  if {$base_sinks != $eco_sinks} {
    lappend failures "$corner sinks $eco_sinks against the base's $base_sinks"
  }
  foreach {label eco_value base_value} [list "latest arrival" $eco_max $base_max "earliest arrival" $eco_min $base_min spread $eco_spread $base_spread] {
    set change [expr {$eco_value - $base_value}]
    if {abs($change) > $tolerance} {
      lappend failures [format "%s %s moved %+.3f ns" $corner $label $change]
    }
  }
}
if {[llength $failures]} {
  fail "[join $failures {, }]; [join $figures {; }] (tolerance [expr {1000 * $tolerance}] ps)"
}
puts "PASS eco_clock_tree [join $figures {; }] (tolerance [expr {1000 * $tolerance}] ps)"
