# Read-back of one revision's hand-off views, as chip integration reads them: each view alone with the kit,
# never the block's database. Run by OpenROAD:
#
#   env READBACK_REVISION=ebcot openroad -no_init -exit scripts/views_readback.tcl
#
# The driver session runs each part in an OpenROAD session of its own (one timing model a session, so that no
# model takes another corner's delays), keeps each part's log in build/REVISION/views_readback, and then
# compares the parts:
# - abstract: the LEF's macro, its size against the outline, its signal pins and its supply pins;
# - netlist: the netlist links with the kit's slow Liberty; its ports are the LEF's pins; the slow SPEF
#   annotates every driven net with no warning; the written SDC of each mode reads with no warning and no
#   unconstrained endpoint, and gives the same worst setup and hold slack as the committed constraints at the
#   slow corner;
# - parasitics: one SPEF for each corner, with the corner's capacitance factor in its unit;
# - model: each Liberty model is cell ebcot with the LEF's pins, supply pins at its corner's voltage, and a
#   clock to t2_valid that falls from slow to typical to fast;
# - gds: one top cell ebcot of the outline's size, read by KLayout.
# Any missing file, failed session, warning or unparsed figure fails the check.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]

set revision [expr {[info exists ::env(READBACK_REVISION)] ? $::env(READBACK_REVISION) : $design}]
# revision A1 is timed with the constraints of the integrated A0, on whose database it is built
set timing_revision [expr {$revision eq "${design}_a1" ? "${design}_eco" : $revision}]
set views [expr {[info exists ::env(READBACK_VIEWS)] ? $::env(READBACK_VIEWS) \
  : [file join [file dirname $build_dir] $revision views]}]
set part [expr {[info exists ::env(READBACK_PART)] ? $::env(READBACK_PART) : "driver"}]
set self [file normalize [info script]]
set openroad [expr {[info exists ::env(READBACK_OPENROAD)] ? $::env(READBACK_OPENROAD) : "openroad"}]
set modes {func shift}
set corners {slow typical fast}
set voltages {slow 1.08 typical 1.2 fast 1.32}

# the outline (Beverley-EBCOT plan, RTL freeze and outline), as flow/floorplan.tcl draws it
set die_um {2626.08 1761.48}

proc result {key value} {
  puts "READBACK $key $value"
}

# a part's own failure ends its session with a status that the driver reads
proc part_fail {message} {
  puts "READBACK_FAIL $message"
  exit 1
}

proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    part_fail "$script: $message"
  }
  return $text
}

proc link_netlist {} {
  global tech_lef cell_lef sram_lefs corner_libs views design
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
}

proc port_names {} {
  lsort [lmap port [get_ports *] { get_full_name $port }]
}

switch $part {
  abstract {
    read_lef $tech_lef
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      part_fail "the LEF has no macro $design"
    }
    result class [$master getType]
    result size_um [format "%.2f %.2f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    set signals {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        result supply "[$mterm getName] $type [lsort -unique $layers]"
      } else {
        lappend signals [$mterm getName]
      }
    }
    result pins [lsort $signals]
  }

  netlist {
    set mode $::env(READBACK_MODE)
    set sdc $::env(READBACK_SDC)
    link_netlist
    result ports [port_names]
    result instances [llength [get_cells *]]
    result macros [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]
    read_spef $views/${design}_slow.spef

    # A driver without annotation must drive no load: the clock tree's dummy loads and unused SRAM outputs.
    set text [capture { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      part_fail "report_parasitic_annotation gave no counts"
    }
    result partially_unannotated $partial
    set loaded 0
    foreach line [split $text "\n"] {
      if {[regexp {^Found \d+ partially} $line]} {
        break
      }
      if {[regexp {^ (\S+)/([^/]+)$} $line -> inst_name term_name]} {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
          part_fail "report_parasitic_annotation names $inst_name/$term_name, which the netlist lacks"
        }
        set net [[$inst findITerm $term_name] getNet]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              incr loaded
            }
          }
        }
      }
    }
    result unannotated "$unannotated loaded $loaded"

    set ::clock_tree_built 1
    read_sdc $sdc
    set text [capture { check_setup -verbose }]
    result check_setup_lines [llength [lsearch -all -inline -not [split [string trim $text] "\n"] {}]]
    result setup_ns [format "%.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    result hold_ns [format "%.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  }

  model {
    set mode $::env(READBACK_MODE)
    set corner $::env(READBACK_CORNER)
    set lib_file $views/${design}_${mode}_$corner.lib
    read_lef $tech_lef
    read_lef $views/$design.lef
    read_liberty $lib_file
    set cells [get_lib_cells */$design]
    if {[llength $cells] != 1} {
      part_fail "$lib_file has [llength $cells] cells named $design"
    }
    result library [lindex [split [get_full_name $cells] /] 0]
    result pins [lsort [lmap pin [get_lib_pins */$design/*] { get_property $pin name }]]
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {\n *nom_voltage *: *([0-9.]+) *;} $text -> voltage]} {
      part_fail "$lib_file states no nom_voltage"
    }
    result voltage $voltage
    result supplies [lsort [lmap {- name} [regexp -all -inline {pg_pin\("([A-Z]+)"\)} $text] { set name }]]

    # The model under a top of the netlist view's ports, with propagated clocks and 15 fF on the output.
    set handle [open $views/$design.v]
    set header ""
    while {[gets $handle line] >= 0 && ![regexp {^ *wire } $line]} {
      if {[regexp {^ *(input|output|inout)\s} $line]} {
        append header $line "\n"
      }
    }
    close $handle
    set names [regexp -all -inline {\m[a-z0-9_]+(?=;)} $header]
    set top [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] readback_top_[pid].v]
    set handle [open $top w]
    puts $handle "module readback_top ([join $names ", "]);\n$header $design u_block ([join [lmap name $names {string cat ".$name\($name\)"}] ", "]);\nendmodule"
    close $handle
    read_verilog $top
    link_design readback_top
    file delete $top
    create_clock -name clk_core -period 8.695 [get_ports clk_core]
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_load 0.015 [get_ports t2_valid]
    set_output_delay 0.0 -clock clk_core [get_ports t2_valid]
    set path [find_timing_paths -to [get_ports t2_valid] -path_delay max]
    if {[llength $path] != 1} {
      part_fail "no path to t2_valid in the $mode $corner model"
    }
    result t2_valid_ns [format "%.4f" [expr {8.695 - [get_property $path slack]}]]
  }

  driver {
    set out [expr {[info exists ::env(READBACK_OUT)] ? $::env(READBACK_OUT) \
      : [file join [file dirname $build_dir] $revision views_readback]}]
    file delete -force $out
    file mkdir $out
    set failures {}
    proc check {ok message} {
      upvar failures failures
      if {$ok} {
        puts "pass: $message"
      } else {
        puts "FAIL: $message"
        lappend failures $message
      }
    }

    # Each part runs alone and gives its figures as READBACK lines. A session that fails, warns or prints no
    # figure fails the check.
    proc run_part {name env} {
      upvar out out failures failures views views revision revision self self openroad openroad
      set log $out/$name.log
      set command [list env READBACK_PART=[lindex $env 0] READBACK_VIEWS=$views READBACK_REVISION=$revision \
        {*}[lrange $env 1 end] $openroad -no_init -no_splash -exit $self]
      set status [catch {exec {*}$command > $log 2>@1}]
      set handle [open $log]
      set text [read $handle]
      close $handle
      set figures [dict create]
      foreach {- key value} [regexp -all -inline -line {^READBACK (\S+) (.*)$} $text] {
        dict set figures $key $value
      }
      set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
      check [expr {!$status}] "$name: the session ended cleanly ($log)"
      check [expr {[llength $warnings] == 0}] "$name: no warning or error[expr {[llength $warnings] ? ", [llength $warnings] such as: [lindex $warnings 0]" : ""}]"
      check [expr {[dict size $figures] > 0}] "$name: figures read"
      return $figures
    }
    proc figure {figures key} {
      upvar failures failures
      if {![dict exists $figures $key]} {
        check 0 "figure $key present"
        return ""
      }
      dict get $figures $key
    }

    foreach view [list $design.gds $design.lef $design.v] {
      check [file exists $views/$view] "$views/$view exists"
    }

    # parasitics of each corner
    foreach corner $corners {
      set spef $views/${design}_$corner.spef
      set unit ""
      if {[file exists $spef]} {
        set handle [open $spef]
        for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
          if {[regexp {^\*C_UNIT (\S+) PF$} $text -> unit]} {
            break
          }
        }
        close $handle
      }
      set factor [expr {[dict exists $corner_capacitance $corner] ? [dict get $corner_capacitance $corner] : 1}]
      check [expr {[string is double -strict $unit] && $unit == $factor}] \
        "$corner SPEF: capacitance unit [expr {$unit eq "" ? "missing" : "$unit PF"}], factor $factor"
    }

    # abstract
    set abstract [run_part abstract abstract]
    set lef_pins [figure $abstract pins]
    check [expr {[figure $abstract class] eq "BLOCK"}] "abstract: macro $design of class BLOCK"
    check [expr {[figure $abstract size_um] eq [format "%.2f %.2f" {*}$die_um]}] \
      "abstract: size [figure $abstract size_um] um is the outline's $die_um"
    check [expr {[dict exists $abstract supply]}] "abstract: supply pins listed"
    set handle [open $out/abstract.log]
    set supply_lines [regexp -all -inline -line {^READBACK supply (.*)$} [read $handle]]
    close $handle
    set supply_text [lmap {- value} $supply_lines { set value }]
    check [expr {[lsort $supply_text] eq {{VDD POWER TopMetal1} {VSS GROUND TopMetal1}}}] \
      "abstract: supplies [join $supply_text {, }] are VDD and VSS on TopMetal1"

    # netlist, SPEF, and each mode's written SDC against the committed one
    foreach mode $modes {
      set written [run_part netlist_$mode [list netlist READBACK_MODE=$mode READBACK_SDC=$views/${design}_$mode.sdc]]
      set committed [run_part committed_$mode [list netlist READBACK_MODE=$mode \
        READBACK_SDC=$root_dir/constraints/${timing_revision}_$mode.sdc]]
      set ports [figure $written ports]
      check [expr {$ports eq $lef_pins}] "netlist: its [llength $ports] ports are the abstract's [llength $lef_pins] signal pins"
      check [expr {[figure $written macros] == 11}] "netlist: [figure $written macros] SRAM macros of 11"
      check [expr {[figure $written partially_unannotated] == 0}] \
        "SPEF: [figure $written partially_unannotated] drivers partly annotated"
      set unannotated [figure $written unannotated]
      check [expr {[lindex $unannotated 2] == 0}] \
        "SPEF: [lindex $unannotated 0] drivers unannotated, [lindex $unannotated 2] of them with a load"
      check [expr {[figure $written check_setup_lines] == 0}] \
        "$mode SDC: check_setup reports [figure $written check_setup_lines] lines"
      foreach key {setup_ns hold_ns} {
        set a [figure $written $key]
        set b [figure $committed $key]
        check [expr {[string is double -strict $a] && [string is double -strict $b] && abs($a - $b) < 0.0015}] \
          "$mode SDC: worst $key $a at the slow corner, committed constraints $b"
      }
    }

    # timing models, one session each
    foreach mode $modes {
      set arrivals {}
      foreach corner $corners {
        set model [run_part model_${mode}_$corner [list model READBACK_MODE=$mode READBACK_CORNER=$corner]]
        set pins [figure $model pins]
        set missing [lmap pin $lef_pins { expr {$pin in $pins ? [continue] : $pin} }]
        set extra [lmap pin $pins { expr {$pin in $lef_pins || "$pin\[0\]" in $lef_pins ? [continue] : $pin} }]
        check [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
          "$mode $corner model: pins are the abstract's (missing [llength $missing], extra: $extra)"
        check [expr {[figure $model voltage] == [dict get $voltages $corner]}] \
          "$mode $corner model: nom_voltage [figure $model voltage] V"
        check [expr {[figure $model supplies] eq {VDD VSS}}] \
          "$mode $corner model: supply pins [figure $model supplies]"
        lappend arrivals [figure $model t2_valid_ns]
      }
      set ok [expr {[llength [lsearch -all -not -regexp $arrivals {^-?[0-9.]+$}]] == 0}]
      check [expr {$ok && [lindex $arrivals 0] > [lindex $arrivals 1] && [lindex $arrivals 1] > [lindex $arrivals 2]}] \
        "$mode models: clock to t2_valid [join $arrivals { / }] ns, slow / typical / fast"
    }

    # layout
    set gds_log $out/gds.log
    set status [catch {exec $::env(PYTHON_EXE) -c {
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
box = tops[0].dbbox() if tops else None
print("READBACK gds", " ".join(c.name for c in tops), "%.2f %.2f" % (box.width(), box.height()) if box else "")
} $views/$design.gds > $gds_log 2>@1}]
    set handle [open $gds_log]
    set text [read $handle]
    close $handle
    check [expr {!$status && [regexp -line {^READBACK gds (\S+) (\S+ \S+)$} $text -> top size]}] "gds: read ($gds_log)"
    if {[info exists top]} {
      check [expr {$top eq $design && $size eq [format "%.2f %.2f" {*}$die_um]}] "gds: top cell $top of $size um"
    }

    if {$revision eq "${design}_eco"} {
      check [expr {[file exists $views/touched_cells.tsv] && [file size $views/touched_cells.tsv] > 0}] \
        "touched-cell list present"
    }
    if {$revision eq "${design}_a1"} {
      check [expr {[file exists $views/patch.txt] && [file size $views/patch.txt] > 0}] "patch record present"
    }

    if {[llength $failures]} {
      puts "FAIL views_readback $revision: [llength $failures] failed"
      exit 1
    }
    puts "PASS views_readback $revision"
  }

  default {
    part_fail "unknown part $part"
  }
}
