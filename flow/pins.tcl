set die [[ord::get_db_block] getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set pin_band [expr {0.25 * $die_y1}]

proc edge_range {side low high} {
  return [format "%s:%.2f-%.2f" $side $low $high]
}

# wavelet input: west edge, beside the loader at the west end of the middle band
set_io_pin_constraint -pin_names [get_ports wv_*] \
  -region [edge_range left [expr {$middle_y - $pin_band}] [expr {$middle_y + $pin_band}]]

# tier-2 and truncation outputs: east edge, beside the output stages
set_io_pin_constraint -pin_names [concat [get_ports t2_*] [get_ports tr_*]] \
  -region [edge_range right [expr {$middle_y - $pin_band}] [expr {$middle_y + $pin_band}]]

# register ring and scan: south edge under the east column, clear of the south sample buffers
set south_x0 [expr {$tiles_east + $channel}]
set south_x1 [expr {$fifo_x0 - $channel}]
set south_middle [expr {($south_x0 + $south_x1) / 2}]
set_io_pin_constraint -pin_names [get_ports ring_*] -region [edge_range bottom $south_middle $south_x1]
set_io_pin_constraint -pin_names [get_ports scan_*] -region [edge_range bottom $south_x0 $south_middle]

# clock and reset: west edge at the southwest corner, just north of the south-west sample buffer, so that the
# clock trunk enters the south coder's logic directly
set corner_y [expr {$core_y0 + $sample_height + $halo}]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_n}] -region [edge_range left $corner_y [expr {$corner_y + 10}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 2
