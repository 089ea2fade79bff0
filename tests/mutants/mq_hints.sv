module ebcot_coder_mq_hints (
  input logic [1:0] decision_kind,
  input logic [1:0] d_kind,
  input logic [1:0] q_kind,
  input logic [1:0] f_kind [4],
  input logic [2:0] f_count,
  input logic [1:0] h_kind,
  input logic [2:0] flush_step
);

  logic [2:0] active_step;

  assign active_step = ((f_count != 3'd0) && (h_kind == 2'd2)) ? flush_step : 3'd0;

  // the coder planes drive kinds 0 to 2 only
  always_comb begin
    assume (decision_kind != 2'd3);
  end

  // invariants, proven with the miter
  always_comb begin
    assert (d_kind != 2'd3);
    assert (q_kind != 2'd3);
    for (int i = 0; i < 4; i++) begin
      assert (f_kind[i] != 2'd3);
    end
    assert ((f_count != 3'd0) || (flush_step == 3'd0));
    // the mutant steps under every head, so this holds in the original alone
`ifndef MUTANT
    assert ((h_kind == 2'd2) || (flush_step == 3'd0));
`endif
  end

endmodule

bind ebcot_coder_mq ebcot_coder_mq_hints u_hints (.*);
