source $platform_dir/setRC.tcl
source $flow_dir/extract.tcl

# layer capacitance on the global routes
# On the clean route of 37ec71b the extracted wire capacitance of 86,084 nets was 0.79 times the estimate on
# their global routes with the platform's layer values (scripts/wire_scale.tcl), so timing on the global
# routes scales the layer capacitance by 0.79, and by each corner's factor of the extraction on top
# (Beverley-EBCOT plan, Global route). Resistance keeps the platform's values.
set capacitance_scale 0.79
foreach corner [dict keys $corner_libs] {
  set scene [sta::find_scene $corner]
  set scale [expr {$capacitance_scale * [dict get $corner_capacitance $corner]}]
  foreach name $signal_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set resistance [est::layer_resistance $layer $scene]
    set capacitance [est::layer_capacitance $layer $scene]
    # the getters give ohm/m and F/m, the command takes kohm/um and pF/um
    set_layer_rc -layer $name -corner $corner -resistance [expr {$resistance * 1e-9}] \
      -capacitance [expr {$capacitance * 1e6 * $scale}]
    set resistance_ratio [expr {[est::layer_resistance $layer $scene] / $resistance}]
    set capacitance_ratio [expr {[est::layer_capacitance $layer $scene] / $capacitance}]
    if {abs($resistance_ratio - 1.0) > 1e-6 || abs($capacitance_ratio - $scale) > 1e-6} {
      error "$name at $corner: resistance scaled by $resistance_ratio and capacitance by $capacitance_ratio"
    }
  }
}
