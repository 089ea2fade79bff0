set odb $::env(SCAN_ODB)
set out $::env(SCAN_DIR)
read_db $odb
set block [ord::get_db_block]

# loads of a net, looking through buffers that repair may have put on a chain
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# trace each chain from scan_in to scan_out
set report [open $out/chains.txt w]
set on_chains 0
set errors 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set first ""
  set last ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      puts "ERROR chain $index forks after $length flops into [llength $loads] scan inputs"
      incr errors
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {$first eq ""} {
      set first [$inst getName]
    }
    set last [$inst getName]
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      puts "ERROR chain $index stops at [$inst getName]"
      incr errors
      break
    }
  }
  if {![reaches_port $net "scan_out\[$index\]"]} {
    puts "ERROR chain $index does not end on scan_out\[$index\] after $length flops"
    incr errors
  }
  puts $report "chain $index length $length first $first last $last"
  incr on_chains $length
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "chains $index flops_on_chains $on_chains scan_flops $scan_flops"
if {$on_chains != $scan_flops} {
  puts "ERROR $on_chains of $scan_flops scan flops are on a traced chain"
  incr errors
}

# netlist and empty macro shells
write_verilog $out/netlist.v
set shells [open $out/macro_shells.v w]
set written {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $written} {
    continue
  }
  lappend written [$master getName]
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
      dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  }
  set ports {}
  dict for {name width} $widths {
    lappend ports "  [dict get $directions $name] \[[expr {$width - 1}]:0\] $name"
  }
  puts $shells "module [$master getName] (\n[join $ports ",\n"]\n);\nendmodule\n"
}
close $shells

if {$errors > 0} {
  exit 1
}
