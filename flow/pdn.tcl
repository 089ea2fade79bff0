# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps, which carry the block's supply pins
# The strap pitch is set by the drop budget (Beverley-EBCOT plan, Power grid), not by the straps' own
# resistance: each strap's via stack closes Metal2 to Metal5 at every row it crosses.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 71.0 -pitch 150.0 -offset 15.0 -extend_to_boundary
# Each rail-to-strap via stack blocks Metal2 to Metal5 under it at every row. Two columns of cuts, in place
# of as many as the 4 um strap holds, leave about 15% more vertical tracks on Metal2 and Metal4 free for
# signals; the drop through the remaining cuts is small at this block's current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# memories
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5 straps cross them at a pitch that puts
# at least two of each net over the periphery's short VDD! columns, and join the TopMetal1 straps above.
# Metal5 is the only signal layer over a macro, so the straps stay narrow.
define_pdn_grid -name srams -macro -cells $sram_masters -grid_over_boundary -halo {5 5 5 5} -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
