set sample_master RM_IHPSG13_1P_256x64_c2_bm_bist
set flag_master RM_IHPSG13_2P_256x16_c2_bm_bist
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
# channels carry one track pitch of allowance, since macros are snapped to the tracks
set channel 40.5
set pin_channel 60.5
set halo 5.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc coder_index {inst} {
  if {![regexp {u_coder\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "macro [$inst getName] belongs to no coder"
  }
  return $index
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# x and y are the lower left corner of the placed outline, in microns
proc put_macro {inst x y orientation} {
  set grid 0.005
  set x [expr {floor($x / $grid) * $grid}]
  set y [expr {floor($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
lassign [master_size $sample_master] sample_width sample_height
lassign [master_size $flag_master] flag_width flag_height
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $fifo_master] fifo_width fifo_height

# coder tiles
# Even coders take the west column and odd ones the east column, coders 0 and 1 on the north edge and 2 and 3
# on the south edge. A sample buffer lies on the core edge with its pins toward its logic, and its flag buffer
# lies just inside it, across a pin channel, with its pins toward the same logic. Placed inside the tile's
# logic, the flag buffers walled off the vertical wires there and left 35,000 track edges of overflow.
set band_half [expr {$fifo_height / 2 + $pin_channel}]
set tile_logic [expr {$core_y1 - $middle_y - $band_half - $sample_height - $flag_height}]
if {$tile_logic < $pin_channel} {
  error "the outline leaves $tile_logic um of logic height in a coder tile"
}
set samples [macros_of $sample_master]
set flags [macros_of $flag_master]
if {[llength $samples] > 4 || [llength $samples] != [llength $flags]} {
  error "[llength $samples] sample buffers and [llength $flags] flag buffers do not fit the four coder tiles"
}
foreach inst $samples {
  set index [coder_index $inst]
  set x [expr {$core_x0 + ($index % 2) * ($sample_width + $channel)}]
  if {$index < 2} {
    put_macro $inst $x [expr {$core_y1 - $sample_height}] R0
  } else {
    put_macro $inst $x $core_y0 MX
  }
}
foreach inst $flags {
  set index [coder_index $inst]
  set x [expr {$core_x0 + ($index % 2) * ($sample_width + $channel) + ($sample_width - $flag_width) / 2}]
  if {$index < 2} {
    put_macro $inst $x [expr {$core_y1 - $sample_height - $pin_channel - $flag_height}] R0
  } else {
    put_macro $inst $x [expr {$core_y0 + $sample_height + $pin_channel}] MX
  }
}
set tiles_east [expr {$core_x0 + 2 * $sample_width + $channel}]

# hull banks and merge fifo at the east column's edges
# Kept in the middle band they walled it off, so that the band overflowed in global routing by about 150,000
# track edges. At the north and south edges of the east column they leave the band to the logic and to the
# wires between the tile rows.
set banks [macros_of $bank_master]
set banks_width [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $channel}]
set x [expr {$core_x1 - $channel - $banks_width}]
foreach inst $banks {
  put_macro $inst $x [expr {$core_y1 - $bank_height}] R0
  set x [expr {$x + $bank_width + $channel}]
}
set fifo_x0 [expr {$core_x1 - $channel - $fifo_width}]
foreach inst [macros_of $fifo_master] {
  put_macro $inst $fifo_x0 $core_y0 MX
}

# halos: no rows under a macro or within the halo around it
cut_rows -halo_width_x $halo -halo_width_y $halo

# low density northeast
# The output paths of a later revision cross to the north edge here, so the east column beside the north
# tiles is kept at half density.
set northeast_y0 [expr {$middle_y + $band_half}]
create_blockage -region [list [expr {$tiles_east + $channel}] $northeast_y0 $core_x1 $core_y1] -max_density 50

# macro channels keep their mouths free of dense logic
set north_channel_x [expr {$core_x0 + $sample_width}]
create_blockage -region [list $north_channel_x [expr {$core_y1 - $sample_height}] [expr {$north_channel_x + $channel}] $core_y1] -max_density 30
create_blockage -region [list $north_channel_x $core_y0 [expr {$north_channel_x + $channel}] [expr {$core_y0 + $sample_height}]] -max_density 30
