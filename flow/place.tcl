source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir place]

load_kit
read_db $build_dir/floorplan/$design.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl

# The scan enable stays free in the flow, so that repair sees the shift paths into the scan inputs and
# repairs their hold. Its own paths, and the reset bypass that scan mode selects, belong to the shift mode at
# 25 MHz, so they are cut here. Timed at the function period they took every setup repair pass.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Repair split large fanouts into chains of the weakest buffer, up to fifteen on one path, so it starts at
# the next size.
set_dont_use [concat $dont_use sg13g2_buf_1]
set block [ord::get_db_block]

# the revision cell's ties stay as synthesised, one pair for each bit
set revision_ties [lmap inst [$block getInsts] { if {![string match *u_revision* [$inst getName]]} continue; set inst }]
foreach inst $revision_ties {
  $inst setDoNotTouch 1
}
puts "revision cells held: [llength $revision_ties]"

# tie cells next to their loads
repair_tie_fanout -separation 0 [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation 0 [get_lib_pins */[join $tie_high /]]

# padding of the pin-dense gates
# Gates with more than 0.4 signal pins per um2 (two- to four-input nand, nor, and-or-invert and
# or-and-invert) are 43% of the cells. One free site on each side leaves Metal2 room to reach their pins:
# most violations of the first detailed routes were Metal2 shorts and spacing in the densest logic.
set dense_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {$pins / $area > 0.4} {
      lappend dense_masters [$master getName]
    }
  }
}
set_placement_padding -masters $dense_masters -left 1 -right 1

# global placement
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -density $density -routability_driven -timing_driven

source $flow_dir/spares.tcl
source $flow_dir/scan.tcl

# port buffers, electrical repair and a first setup repair
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
if {![info exists ::env(PLACE_REPAIR_TIMING)] || $::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 50
}
global_connect

# legal placement
# The detailed placer takes a partial blockage as a hard one, so they turn soft once global placement has used them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/$design.odb
write_def $out/$design.def
