source [file join [file dirname [info script]] ebcot_func.sdc]

# wavelet input, tier-2 and truncation outputs at 50% of the period
# These replace the base's maximum delays on the same ports, against the same reference register. The ring
# and the scan ports keep the base's budgets.
set eco_budget [expr {0.50 * $core_period}]
set eco_inputs [get_ports {wv_valid wv_data[*] wv_first wv_tag[*] wv_band[*] wv_weight[*] wv_group_end t2_ready tr_ready}]
set eco_outputs [get_ports {wv_ready t2_valid t2_data[*] t2_tag[*] t2_last t2_bytes[*] tr_valid tr_data[*] tr_last}]
set_input_delay {*}$core_outside -max $eco_budget $eco_inputs
set_output_delay {*}$core_outside -max $eco_budget $eco_outputs
