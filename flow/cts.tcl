source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir cts]

load_kit
read_db $build_dir/place/$design.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
# The scan enable stays free in the flow, so that repair sees the shift paths into the scan inputs and
# repairs their hold. Its own paths, and the reset bypass that scan mode selects, belong to the shift mode at
# 25 MHz, so they are cut here. Timed at the function period they took every setup repair pass.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use [concat $dont_use sg13g2_buf_1]
set block [ord::get_db_block]

# clock gate clones, one for each group of about 64 sinks, legalised; the enable nets that now reach them
# are buffered like any other net
source [file join [file dirname [info script]] clock_gates.tcl]
set report [open $out/clock_gates.txt w]
puts "clock gate clones added: [clone_clock_gates sg13g2_slgcp_1 64 $report]"
close $report
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at eight sinks. The tree
# builder takes clock gates as macro sinks, which it would group by four over up to 1.5 mm; the clones are
# grouped by eight within 150 um instead, like the register clusters one level down. Left to itself the
# builder used sg13g2_buf_16 for every one of its 3,384 buffers (153,000 um2, a tenth of the cell area), where
# a leaf drives eight flops within 60 um.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 150 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# the kit's fanout limit of eight on the roots of the small trees behind the clock gate clones
set report [open $out/clock_fanout.txt w]
puts "clock buffers split for fanout: [split_clock_fanout 8 $report]"
close $report
detailed_placement

# leaf buffers at the size of their clusters
set report [open $out/clock_leaves.txt w]
lassign [resize_clock_leaves [port_registers] 150 $report] leaves branches dummies
close $report
puts "clock leaves at sg13g2_buf_4: $leaves, branches at sg13g2_buf_8: $branches, dummy loads removed: $dummies"

# balance and area of the tree
set report [open $out/clock_balance.txt w]
puts "gate leaves at sg13g2_buf_8: [resize_gate_leaves sg13g2_slgcp_1 $report]"
puts "spare tree roots at sg13g2_buf_8: [resize_spare_roots $report]"
puts "delay buffers at sg13g2_buf_4: [resize_delay_buffers 50 $report]"

# tie cells shared by near loads
foreach master [list [lindex $tie_high 0] [lindex $tie_low 0]] {
  lassign [share_tie_cells $master 8 60] ties removed
  puts "$master: $removed of $ties merged into a neighbour"
}

# trunk of clk_core at double width and spacing, from the pin through its repeaters up to the first branch
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
set net [[$block findBTerm clk_core] getNet]
while {$net ne "NULL"} {
  lappend trunk_nets [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm X] getNet]
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set trunk_report [open $out/trunk.txt w]
puts $trunk_report [join $trunk_nets "\n"]
close $trunk_report

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# early gates, timed with the tree
puts "delay buffers ahead of early clock gates: [delay_early_gates sg13g2_slgcp_1 sg13g2_buf_4 0.15 3 $report]"
close $report
detailed_placement
estimate_parasitics -placement

# setup and hold repair at both corners
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 50
# Hold is repaired to the margin of the global-route stage. The placement's estimate is not the final word
# on hold, and the stage after the detailed route repairs it to 0.10 ns on extracted wires.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $out/$design.odb
