# patch of revision A1 on the spares of A0
# A source is a patch register (its Q), a patch gate (its output), an A0 net by name (any net behind its
# buffers may be tapped), an A0 pin as INSTANCE/PIN, or D:REGISTER/PIN, a pin of the MUX2 that drives the
# register's D.

# new registers: name in A1's netlist, clock of the spare flop, D source, reset net (empty for none)
# The rate unit's two registers are clocked by rate_clk, which u_rate_gate gates with rate_enable. A spare
# flop runs on a free leaf of clk_core, so each takes a MUX2 on rate_enable as its load enable.
set a1_registers {
  {u_rate.g_truncated.search_truncated_reg clk_core truncated_flag_load core_reset_n}
  {u_rate.status_truncated_reg clk_core truncated_status_load core_reset_n}
  {u_ring.status_hold[50]_reg clk_core truncated_hold_load {}}
  {u_ring.status_truncated_ring_reg ring_clk truncated_ring_load ring_reset_n}
}

# gates: name, spare kind, pin and source pairs (mux2: X = S ? A1 : A0)
# search_truncated next state: !search_start & (search_truncated | step_over), as the AOI21 of the two
# inverses (A1 synthesizes it as two NOR2)
# status_truncated loads search_truncated when rate_enable & group_finish, so the NAND2 selects A0 then
# status_hold[50] loads status_truncated on status_load; the ring copy loads status_hold[50] on status_capture
# In A0 the kept status_load net has no load: synthesis drives the select of every held bit's MUX2 from
# other gates, with status_load inverted (S low loads A0). Its driver's pin was out of reach of the branch
# route, so bit 50 takes the select of bit 49's MUX2 (D:REGISTER/PIN names a pin of the cell that drives the
# register's D) with its inputs swapped.
set a1_gates {
  {truncated_flag_inverse inv {A u_rate.g_truncated.search_truncated_reg}}
  {step_over_inverse inv {A u_rate.step_over}}
  {truncated_flag_next aoi21 {A1 truncated_flag_inverse A2 step_over_inverse B1 u_rate.search_start}}
  {truncated_flag_load mux2 {S rate_enable A0 u_rate.g_truncated.search_truncated_reg A1 truncated_flag_next}}
  {status_finish_inverse nand2 {A rate_enable B u_rate.group_finish}}
  {truncated_status_load mux2 {S status_finish_inverse A0 u_rate.g_truncated.search_truncated_reg A1 u_rate.status_truncated_reg}}
  {truncated_hold_load mux2 {S D:u_ring.status_hold[49]_reg/S A0 u_rate.status_truncated_reg A1 u_ring.status_hold[50]_reg}}
  {truncated_ring_load mux2 {S u_ring.status_capture A0 u_ring.status_truncated_ring_reg A1 u_ring.status_hold[50]_reg}}
}

# load moves: from net or driver pin, to source, load pins (empty for every load)
# STATUS[2] leaves the spare status tie for the ring copy; ID[4] takes the high tie of the revision cell
set a1_moves {
  {u_ring.u_revision.u_status_low/L_LO u_ring.status_truncated_ring_reg {}}
  {u_ring.u_revision.g_bit[0].u_low/L_LO u_ring.u_revision.g_bit[0].u_high/L_HI {}}
}

# fixed tap pins by net name, where the nearest one is not wanted
set a1_taps {}
