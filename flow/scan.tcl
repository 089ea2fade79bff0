# scan chains: eight on clk_core, one on ring_clk, stitched by location
set block [ord::get_db_block]
set core_chains 8
set band_height 30.0

proc scan_flops_of {clock} {
  set found {}
  foreach inst [all_registers -clock [get_clocks $clock] -cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst findITerm SCD] ne "NULL"} {
      lappend found $db_inst
    }
  }
  return $found
}

# serpentine order: bands of equal height from south to north, alternately west to east and east to west
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
}

# A chain must not end on a synchroniser's first stage, whose output is asynchronous in function mode.
proc chain_end_clear {chain} {
  set last [llength $chain]
  while {$last > 0 && [string match *first_stage* [[lindex $chain [expr {$last - 1}]] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    error "every flop of a scan chain is a synchroniser's first stage"
  }
  set moved [lrange $chain $last end]
  set chain [lrange $chain 0 [expr {$last - 1}]]
  return [concat [lrange $chain 0 end-1] $moved [lrange $chain end end]]
}

proc stitch {chain scan_in scan_out scan_enable} {
  set previous [[[ord::get_db_block] findBTerm $scan_in] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }

  # the RTL ties the scan outputs low: the port moves to the chain, and a driver left without loads goes
  set bterm [[ord::get_db_block] findBTerm $scan_out]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set core_flops [scan_flops_of clk_core]
set ring_flops [scan_flops_of ring_clk]
set chains {}

# core chains in vertical strips of equal flop count, west to east
set by_x [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $core_flops]
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
for {set index 0} {$index < $core_chains} {incr index} {
  set strip [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  lappend chains [chain_end_clear [serpentine $strip $band_height]]
}
lappend chains [chain_end_clear [serpentine $ring_flops $band_height]]

set scan_report [open $out/scan_chains.txt w]
set index 0
foreach chain $chains {
  stitch $chain "scan_in\[$index\]" "scan_out\[$index\]" $scan_enable
  puts $scan_report "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  incr index
}
close $scan_report

set stitched [expr {[llength $core_flops] + [llength $ring_flops]}]
set all_scan 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr all_scan
  }
}
if {$stitched != $all_scan} {
  error "$stitched of $all_scan scan flops are on a chain"
}
