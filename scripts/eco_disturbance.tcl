# Counts the instances that the ECO added or moved against the base's instances, fill cells left out on both
# sides, because the ECO removes and places fill again around every change.
set base_odb [expr {[info exists ::env(ECO_BASE_ODB)] ? $::env(ECO_BASE_ODB) : "build/ebcot/final/ebcot.odb"}]
set eco_odb [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "build/ebcot_eco/final/ebcot.odb"}]
set limit_pct 3.0

proc fail {message} {
  puts "FAIL eco_disturbance $message"
  exit 1
}

# name -> master, origin and orientation of every instance but fill
proc instances_of {path} {
  if {![file exists $path]} {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "$path holds no design"
  }
  set found [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $found
}
set base [instances_of $base_odb]
set eco [instances_of $eco_odb]
if {[dict size $base] == 0 || [dict size $eco] == 0} {
  fail "a database has no instances: base [dict size $base], ECO [dict size $eco]"
}

set added 0
set moved 0
set resized 0
set removed 0
dict for {name state} $eco {
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  set before [dict get $base $name]
  if {[lrange $state 1 end] ne [lrange $before 1 end]} {
    incr moved
  }
  if {[lindex $state 0] ne [lindex $before 0]} {
    incr resized
  }
}
dict for {name state} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

set disturbed [expr {$added + $moved}]
set share [expr {100.0 * $disturbed / [dict size $base]}]
set figures [format "added %d, moved %d, together %d of %d base instances (%.2f%%, limit %.1f%%); resized %d, removed %d" \
  $added $moved $disturbed [dict size $base] $share $limit_pct $resized $removed]
if {$share > $limit_pct} {
  fail $figures
}
puts "PASS eco_disturbance $figures"
