source $platform_dir/setRC.tcl

# layer capacitance on the global routes
# On the routed base an estimate on the global routes fell about 23% short of extracted wire capacitance,
# so timing on the global routes scales the platform's layer capacitance by 1.25 (Beverley-EBCOT plan,
# Global route).
set capacitance_scale 1.25
foreach corner [dict keys $corner_libs] {
  set scene [sta::find_scene $corner]
  foreach name $signal_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set resistance [est::layer_resistance $layer $scene]
    set capacitance [est::layer_capacitance $layer $scene]
    # the getters give ohm/m and F/m, the command takes kohm/um and pF/um
    set_layer_rc -layer $name -corner $corner -resistance [expr {$resistance * 1e-9}] \
      -capacitance [expr {$capacitance * 1e6 * $capacitance_scale}]
    set resistance_ratio [expr {[est::layer_resistance $layer $scene] / $resistance}]
    set capacitance_ratio [expr {[est::layer_capacitance $layer $scene] / $capacitance}]
    if {abs($resistance_ratio - 1.0) > 1e-6 || abs($capacitance_ratio - $capacitance_scale) > 1e-6} {
      error "$name at $corner: resistance scaled by $resistance_ratio and capacitance by $capacitance_ratio"
    }
  }
}
