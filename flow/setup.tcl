set design ebcot
set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set num_coders [expr {[info exists ::env(NUM_CODERS)] ? $::env(NUM_CODERS) : 4}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite

set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]

# the macros' fast views are characterised at -55 C, the cells' at -40 C
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    {*}[lmap master $sram_masters { string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib }]] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    {*}[lmap master $sram_masters { string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib }]]]

# the platform bars these from mapping and repair; the RTL instantiates sg13g2_slgcp_1 itself
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# constraints
set sdc_func $root_dir/constraints/ebcot_func.sdc
set sdc_shift $root_dir/constraints/ebcot_shift.sdc

# layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_min_layer Metal2
set route_max_layer Metal5
# the clock trunk's own layers (flow/trunk.tcl)
set trunk_vertical_layer Metal4
set trunk_horizontal_layer Metal5

# spare cells: kind, master and count in each island, grid pitch and reach in um, area cap in um2
# The spare buffer is sg13g2_buf_2, because a revision that uses it drives a new branch out to the island's
# reach, about 40 fF of wire at the slow corner, which sg13g2_buf_1 drives with a slow edge.
set spare_cells {
  flop sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  inv sg13g2_inv_1 2
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  buf sg13g2_buf_2 1
  diode sg13g2_antennanp 2
}
set spare_pitch 200.0
set spare_reach 200.0
set spare_area_limit 30000.0

proc stage_dir {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  return $build_dir/$stage
}

proc load_kit {} {
  global tech_lef cell_lef sram_lefs corner_libs threads
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}
