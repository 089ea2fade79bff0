source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir floorplan]

load_kit
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_func
set block [ord::get_db_block]

# buffers that abc sized for an unplaced netlist; repair after placement buffers again
# The nets that the RTL keeps as tap points of a metal-only revision keep their names: their buffers stay.
set tap_nets [get_nets -quiet {u_rate.search_start u_rate.step_over u_rate.group_finish u_ring.status_load u_ring.status_capture}]
if {[llength $tap_nets] != 5} {
  error "[llength $tap_nets] of the 5 tap nets are in the netlist"
}
set_dont_touch $tap_nets
remove_buffers
unset_dont_touch $tap_nets

# scan flops
# Every flop becomes its scan twin here, before the power grid, after which scan_replace crashes on this kit.
# The chains are stitched by location after global placement.
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

# outline
# Fixed at RTL freeze from the scan-inserted netlist at 52% (Beverley-EBCOT plan, Outline), so that no later
# change of synthesis, scan or repair moves it.
set core_width 2605.92
set core_height 1738.80
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set outline [open $out/outline.txt w]
puts $outline [format "cell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilisation %.4f\ncore_um %.2f %.2f\ndie_um %.2f %.2f" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $core_width $core_height $die_width $die_height]
close $outline

# tracks on the cells' grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $route_min_layer-$route_max_layer

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

write_db $out/$design.odb
