# Extraction at the kit's nominal capacitance, written once for each corner. The slow corner takes the
# extracted capacitance times 1.12 and the fast corner times 0.88, as sign-off does, by the SPEF's
# capacitance unit. One SPEF read at both corners put the flow's slow setup 0.27 ns above sign-off's on the
# route of 37ec71b, and its fast hold above it as well.
set corner_capacitance {slow 1.12 fast 0.88}

proc extract_corners {prefix} {
  global platform_dir corner_capacitance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  dict for {corner scale} $corner_capacitance {
    set input [open $prefix.spef]
    set output [open ${prefix}_$corner.spef w]
    set found 0
    while {[gets $input line] >= 0} {
      if {!$found && [regsub {^\*C_UNIT 1 PF$} $line "*C_UNIT $scale PF" line]} {
        set found 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$found} {
      error "$prefix.spef has no capacitance unit of 1 PF"
    }
  }
}
