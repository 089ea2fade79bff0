source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir final]

load_kit
read_db $build_dir/recover/$design.odb
global_connect

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $out/$design.v
