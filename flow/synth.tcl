yosys -import
source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir synth]

set rtl_files [lsort [glob $root_dir/rtl/*.sv]]
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}
set cell_lib [lindex [dict get $corner_libs slow] 0]
set period_ps 8695

# cells and macros as black boxes
foreach lib [dict get $corner_libs slow] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
# revision A1 is the same RTL with its define (SYNTH_DEFINES=EBCOT_REVISION_A1)
set define_args {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend define_args -D $define
  }
}
read_slang -D SYNTHESIS {*}$define_args --keep-hierarchy --ignore-assertions --top $design -G NUM_CODERS=$num_coders \
  {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# units keep their hierarchy until mapping is done, so that cells are counted and named by unit
set unit_modules {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  if {[regexp {^\\?ebcot_(loader|coder|hull|rate|merge|ring)($|\$)} $module]} {
    lappend unit_modules $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# generic synthesis
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops
techmap -map $platform_dir/cells_latch.v
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
yosys rename -wire -suffix _reg t:sg13g2_*df*
setundef -zero

# logic
# The platform's speed script maps to 16% fewer logic cells than its area script (which also maps for delay),
# for 1% more scan netlist area and equal timing after placement, so the detailed route has fewer pins to reach.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $cell_lib {*}$dont_use_args \
  -constr $out/abc.constr -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# cell count per unit
proc count_cells {args} {
  set found [string trim [tee -q -s result.string select -list {*}$args]]
  if {$found eq ""} { return 0 }
  return [llength [split $found "\n"]]
}
set table [open $out/cells.tsv w]
puts $table "unit\tmodule\tinstances\tlogic_cells\tflops\tclock_gates\tbuffers\tties\tmacros\tarea_um2"
foreach module [concat [list $design] $unit_modules] {
  set instances [expr {$module eq $design ? 1 : [count_cells $design/t:$module]}]
  set all [count_cells $module/t:sg13g2_*]
  set buffers [count_cells $module/t:sg13g2_buf_*]
  set ties [count_cells $module/t:sg13g2_tie*]
  set flops [count_cells $module/t:sg13g2_*df* $module/t:sg13g2_dl*]
  set gates [count_cells $module/t:sg13g2_slgcp_1]
  set macros [count_cells $module/t:RM_IHPSG13_*]
  set area [lindex [regexp -inline {Chip area for module[^:]*: ([0-9.]+)} \
    [tee -q -s result.string stat -liberty $cell_lib $module]] 1]
  regsub {^\\?(ebcot_[a-z_]+).*$} $module {\1} unit
  puts $table [join [list $unit $module $instances [expr {$all - $buffers - $ties}] $flops $gates $buffers $ties $macros $area] "\t"]
}
close $table
tee -q -o $out/stat_hier.txt stat -liberty $cell_lib -top $design

# flat netlist; cell names keep their unit's instance path
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -q -o $out/stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
