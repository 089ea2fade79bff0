source [file join [file dirname [info script]] setup.tcl]

set revision [expr {[info exists ::env(VIEWS_REVISION)] ? $::env(VIEWS_REVISION) : $design}]
# revision A1 is timed with the constraints of the integrated A0, on whose database it is built
set timing_revision [expr {$revision eq "${design}_a1" ? "${design}_eco" : $revision}]
set view $::env(VIEWS_VIEW)
set final_dir [file join [file dirname $build_dir] $revision final]
set out [file join [file dirname $build_dir] $revision views]
file mkdir $out
set_thread_count $threads

if {![file exists $final_dir/$design.odb]} {
  error "no database $final_dir/$design.odb: the $revision revision has not been built"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

switch $view {
  lef {
    read_db $final_dir/$design.odb
    write_abstract_lef -bloat_occupied_layers $out/$design.lef.full

    # The abstract obstructs every layer that holds shapes, TopMetal1 too, where the block has only its supply
    # straps. The chip's vias land on those straps, so the TopMetal1 obstruction is removed and the straps
    # stay as pins.
    set handle [open $out/$design.lef.full]
    set text [read $handle]
    close $handle
    if {[regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;(?=\n *END\n)} $text {} text] != 1} {
      error "the abstract has no single TopMetal1 obstruction to remove"
    }
    set handle [open $out/$design.lef w]
    puts -nonewline $handle $text
    close $handle
    file delete $out/$design.lef.full
  }

  verilog {
    read_db $final_dir/$design.odb
    # Cells without signal pins are left out. Antenna diodes stay: each has a signal pin on a routed net, the
    # SPEF names it, and its capacitance loads that net.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/$design.v
  }

  spef {
    read_db $final_dir/$design.odb

    # The slow and fast SPEFs carry the capacitance factors of sign-off's maximum and minimum RC in their
    # capacitance unit, and the typical SPEF is the nominal extraction.
    source $flow_dir/extract.tcl
    extract_corners $out/$design
    file rename -force $out/$design.spef $out/${design}_typical.spef
  }

  liberty {
    set corner $::env(VIEWS_CORNER)
    set mode $::env(VIEWS_MODE)

    # one corner a session, so that no arc takes another corner's delays
    set view_libs [dict create \
      slow [dict get $corner_libs slow] \
      typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        {*}[lmap master $sram_masters { string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib }]] \
      fast [dict get $corner_libs fast]]
    foreach lib [dict get $view_libs $corner] {
      read_liberty $lib
    }
    read_db $final_dir/$design.odb
    read_spef $out/${design}_$corner.spef

    # The chip's timing adds its own port drivers, so set_driving_cell, which write_timing_model would count
    # into every arc, is skipped while the mode's SDC is read, in the files that it sources too.
    set ::skipped_drivers 0
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {
      incr ::skipped_drivers
    }
    set ::clock_tree_built 1
    read_sdc $root_dir/constraints/${timing_revision}_$mode.sdc
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
    if {$::skipped_drivers == 0} {
      error "no set_driving_cell was skipped in the $mode constraints of $revision"
    }

    set lib_file $out/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib_file

    # supply pins
    # The model lists VDD and VSS as signal inputs. They are made supply pins at the corner's voltage, as the
    # abstract and the netlist have them.
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {\n *nom_voltage *: *([0-9.]+);} $text -> voltage]} {
      error "the model of the $corner corner states no voltage"
    }
    set map ""
    foreach {net type volts} [list VDD primary_power $voltage VSS primary_ground 0.0] {
      set pattern "(\n *)pin\\(\"$net\"\\) \\x7b\n *direction : input;\n *capacitance : \[0.\]+;\n"
      set replacement "\\1pg_pin(\"$net\") \x7b\\1  voltage_name : $net;\\1  pg_type : $type;\n"
      if {[regsub $pattern $text $replacement text] != 1} {
        error "the model has no single pin $net to make a supply pin"
      }
      append map "  voltage_map ($net, $volts);\n"
    }
    regsub {\n( *nom_voltage *:[^\n]*\n)} $text "\n\\1$map" text
    set handle [open $lib_file w]
    puts -nonewline $handle $text
    close $handle
  }

  sdc {
    set mode $::env(VIEWS_MODE)
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
      foreach lib $libs {
        read_liberty -corner $corner $lib
      }
    }
    read_db $final_dir/$design.odb
    foreach corner [dict keys $corner_libs] {
      read_spef -corner $corner $out/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $root_dir/constraints/${timing_revision}_$mode.sdc
    write_sdc -no_timestamp $out/${design}_$mode.sdc
  }

  default {
    error "unknown view $view"
  }
}
