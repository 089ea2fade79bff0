# The outline is sized at the floorplan so that the scan netlist and the macros fill 52% of the core.
# Judge that database: tie cells, repair buffers and the clock tree come later and add area.
source [file join [file dirname [info script]] .. flow setup.tcl]
set odb [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : "$build_dir/floorplan/$design.odb"}]
set target 52.0
set tolerance 1.0

if {![file exists $odb]} {
  puts "FAIL utilization no database $odb"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL utilization cannot read $odb: $message"
  exit 1
}
set block [ord::get_db_block]
proc um2 {width height} { expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]} }

# cells and macros, fill and decap aside
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    incr physical
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
if {$core_area <= 0.0 || $cells == 0} {
  puts "FAIL utilization $odb has no core area or no cells"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "database %s" $odb]
puts [format "standard cells %d, %.0f um2" $cells $cell_area]
puts [format "macros %d, %.0f um2" $macros $macro_area]
puts [format "fill and decap cells left out %d" $physical]
puts [format "core %.0f um2" $core_area]
set figures [format "%.2f%% of the core, outline %.0f%% +- %.0f" $utilization $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  puts "PASS utilization $figures"
} else {
  puts "FAIL utilization $figures"
  exit 1
}
