source $platform_dir/setRC.tcl

# layer capacitance on the global routes
# Extraction of the routed base gave 1.40 times the wire capacitance that the platform's layer values give
# for the same wires, and its global route was 1.14 times longer than the detailed one. An estimate on the
# global routes therefore falls short of extraction by 1.40 / 1.14 = 1.23, and the layer capacitance is
# scaled by 1.25 wherever timing uses the global routes (Beverley-EBCOT plan, Global route).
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
