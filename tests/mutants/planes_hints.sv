module ebcot_coder_planes_hints (
  input logic       r_valid,
  input logic       r_token,
  input logic       p_valid,
  input logic       p_token,
  input logic       p_work,
  input logic       c_valid,
  input logic       c_token,
  input logic       c_work,
  input logic [1:0] q_kind,
  input logic [1:0] next_kind,
  input logic [1:0] decision_kind
);

  // tokens and work flags are compared only where their stage holds a column
  logic [4:0] held_tokens;

  assign held_tokens = {r_valid && r_token, p_valid && p_token, p_valid && p_work, c_valid && c_token, c_valid && c_work};

  // invariants, proven with the miter
  always_comb begin
    assert (q_kind != 2'd3);
    assert (next_kind != 2'd3);
    assert (decision_kind != 2'd3);
  end

endmodule

bind ebcot_coder_planes ebcot_coder_planes_hints u_hints (.*);
