source [file join [file dirname [info script]] .. flow setup.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# boxes in microns for the picture: die, macros, cells, low-density blockages, pins
proc box_line {kind box} {
  return [format "%s %.2f %.2f %.2f %.2f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set boxes [open $::env(PICTURE_BOXES) w]
puts $boxes [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  puts $boxes [box_line [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $boxes [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $boxes [box_line pin [$pin getBBox]]
  }
}
close $boxes
