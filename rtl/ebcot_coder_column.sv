module ebcot_coder_column (
  input  logic [1:0]  pass,
  input  logic [1:0]  band,
  input  logic [3:0]  sig_in,
  input  logic [3:0]  sign,
  input  logic [3:0]  bit_p,
  input  logic [3:0]  visited,
  input  logic [3:0]  refined,
  input  logic [3:0]  sig_old,
  input  logic [11:0] low_bits,
  input  logic [3:0]  left_sig,
  input  logic [3:0]  left_sign,
  input  logic [3:0]  right_sig,
  input  logic [3:0]  right_sign,
  input  logic [2:0]  above_sig,
  input  logic        above_sign,
  input  logic [2:0]  below_sig,
  input  logic        below_sign,
  output logic [10:0] dec_valid,
  output logic [54:0] dec_context,
  output logic [10:0] dec_bit,
  output logic [3:0]  sig_out,
  output logic [3:0]  coded,
  output logic [9:0]  distortion
);

  localparam logic [1:0] PASS_CUP = 2'd0;
  localparam logic [1:0] PASS_SPP = 2'd1;
  localparam logic [1:0] PASS_MRP = 2'd2;

  function automatic logic [4:0] zero_context(input logic [1:0] band_code, input logic [1:0] h_in, input logic [1:0] v_in, input logic [2:0] d);
    logic [1:0] h;
    logic [1:0] v;
    logic [2:0] hv;
    h = (band_code == 2'd1) ? v_in : h_in;
    v = (band_code == 2'd1) ? h_in : v_in;
    hv = {1'b0, h} + {1'b0, v};
    if (band_code == 2'd3) begin
      if (d >= 3'd3) return 5'd8;
      if (d == 3'd2) return (hv >= 3'd1) ? 5'd7 : 5'd6;
      if (d == 3'd1) return (hv >= 3'd2) ? 5'd5 : ((hv == 3'd1) ? 5'd4 : 5'd3);
      return (hv >= 3'd2) ? 5'd2 : ((hv == 3'd1) ? 5'd1 : 5'd0);
    end
    if (h == 2'd2) return 5'd8;
    if (h == 2'd1) return (v != 2'd0) ? 5'd7 : ((d != 3'd0) ? 5'd6 : 5'd5);
    if (v == 2'd2) return 5'd4;
    if (v == 2'd1) return 5'd3;
    return (d >= 3'd2) ? 5'd2 : ((d == 3'd1) ? 5'd1 : 5'd0);
  endfunction

  // sign contribution as {negative, positive}
  function automatic logic [1:0] contribution(input logic s_sig, input logic s_sign);
    return {s_sig & s_sign, s_sig & ~s_sign};
  endfunction

  function automatic logic [5:0] sign_context(input logic [1:0] h0, input logic [1:0] h1, input logic [1:0] v0, input logic [1:0] v1);
    logic signed [2:0] hs;
    logic signed [2:0] vs;
    hs = $signed({2'b00, h0[0]}) - $signed({2'b00, h0[1]}) + $signed({2'b00, h1[0]}) - $signed({2'b00, h1[1]});
    vs = $signed({2'b00, v0[0]}) - $signed({2'b00, v0[1]}) + $signed({2'b00, v1[0]}) - $signed({2'b00, v1[1]});
    if (hs > 0) begin
      if (vs > 0) return {5'd13, 1'b0};
      if (vs == 0) return {5'd12, 1'b0};
      return {5'd11, 1'b0};
    end
    if (hs == 0) begin
      if (vs > 0) return {5'd10, 1'b0};
      if (vs == 0) return {5'd9, 1'b0};
      return {5'd10, 1'b1};
    end
    if (vs > 0) return {5'd11, 1'b1};
    if (vs == 0) return {5'd12, 1'b1};
    return {5'd13, 1'b1};
  endfunction

  function automatic logic [7:0] significance_value(input logic [2:0] v);
    return 8'd60 + 8'd24 * {5'd0, v};
  endfunction

  function automatic logic [5:0] refinement_value(input logic [2:0] v);
    case (v)
      3'd0: return 6'd40;
      3'd1: return 6'd24;
      3'd2: return 6'd8;
      3'd5: return 6'd8;
      3'd6: return 6'd24;
      3'd7: return 6'd40;
      default: return 6'd0;
    endcase
  endfunction

  logic [5:0] mid_left;
  logic [5:0] mid_right;
  logic       run_mode;
  logic       run_hit;
  logic [1:0] run_row;
  logic [1:0] h [4];
  logic [2:0] d [4];
  logic [3:0] below_s;
  logic [3:0] below_n;
  logic [3:0] above_n;
  logic [3:0] static_any;
  logic [3:0] above_known;
  logic [3:0] above_now;
  logic [3:0] skip_run;
  logic [3:0] cleanup_row;
  logic [3:0] spp_row;
  logic [3:0] new_sig;
  logic [3:0] chance;
  logic [3:0] certain;
  logic [3:0] spp_new;
  logic [4:0] zero_low [4];
  logic [4:0] zero_high [4];
  logic [5:0] sign_low [4];
  logic [5:0] sign_high [4];
  logic [4:0] zero_code [4];
  logic [5:0] sign_code [4];
  logic [3:0] any_neighbour;

  // left and right columns with the edge rows at both ends
  assign mid_left = {below_sig[0], left_sig, above_sig[0]};
  assign mid_right = {below_sig[2], right_sig, above_sig[2]};

  // run mode of the cleanup pass
  assign run_mode = (pass == PASS_CUP) && (sig_in == 4'd0) && (visited == 4'd0) && (left_sig == 4'd0) && (right_sig == 4'd0) && (above_sig == 3'd0) && (below_sig == 3'd0);
  assign run_hit = |bit_p;
  assign run_row = bit_p[0] ? 2'd0 : (bit_p[1] ? 2'd1 : (bit_p[2] ? 2'd2 : 2'd3));

  // neighbours known before the column is coded, the row above aside
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      h[r] = {1'b0, left_sig[r]} + {1'b0, right_sig[r]};
      d[r] = {2'b00, mid_left[r]} + {2'b00, mid_left[r + 2]} + {2'b00, mid_right[r]} + {2'b00, mid_right[r + 2]};
      below_s[r] = (r == 3) ? below_sig[1] : sig_in[(r + 1) % 4];
      below_n[r] = (r == 3) ? below_sign : sign[(r + 1) % 4];
      above_n[r] = (r == 0) ? above_sign : sign[(r + 3) % 4];
      above_known[r] = (r == 0) ? above_sig[1] : sig_in[(r + 3) % 4];
      static_any[r] = (h[r] != 2'd0) || (d[r] != 3'd0) || below_s[r] || above_known[r];
      skip_run[r] = run_mode && (!run_hit || (2'(r) < run_row));
      cleanup_row[r] = !sig_in[r] && !visited[r] && !skip_run[r];
    end
  end

  // significance reaches the row below within the column, written as a lookahead to keep it short
  assign chance = bit_p & ~sig_in;
  assign certain = chance & static_any;
  assign spp_new[0] = certain[0];
  assign spp_new[1] = certain[1] | (chance[1] & certain[0]);
  assign spp_new[2] = certain[2] | (chance[2] & certain[1]) | (chance[2] & chance[1] & certain[0]);
  assign spp_new[3] = certain[3] | (chance[3] & certain[2]) | (chance[3] & chance[2] & certain[1]) | (chance[3] & chance[2] & chance[1] & certain[0]);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      above_now[r] = (r == 0) ? above_sig[1] : (sig_in[(r + 3) % 4] || new_sig[(r + 3) % 4]);
      spp_row[r] = !sig_in[r] && (static_any[r] || ((r != 0) && spp_new[(r + 3) % 4]));
      case (pass)
        PASS_SPP: new_sig[r] = spp_new[r];
        PASS_CUP: new_sig[r] = cleanup_row[r] && bit_p[r];
        default: new_sig[r] = 1'b0;
      endcase
    end
  end

  // both contexts of each row, chosen by the row above
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      zero_low[r] = zero_context(band, h[r], {1'b0, below_s[r]}, d[r]);
      zero_high[r] = zero_context(band, h[r], {1'b0, below_s[r]} + 2'd1, d[r]);
      sign_low[r] = sign_context(contribution(left_sig[r], left_sign[r]), contribution(right_sig[r], right_sign[r]), 2'b00, contribution(below_s[r], below_n[r]));
      sign_high[r] = sign_context(contribution(left_sig[r], left_sign[r]), contribution(right_sig[r], right_sign[r]), contribution(1'b1, above_n[r]), contribution(below_s[r], below_n[r]));
      zero_code[r] = above_now[r] ? zero_high[r] : zero_low[r];
      sign_code[r] = above_now[r] ? sign_high[r] : sign_low[r];
      any_neighbour[r] = static_any[r];
    end
  end

  always_comb begin
    dec_valid = '0;
    dec_context = '0;
    dec_bit = '0;
    coded = '0;
    distortion = '0;

    // run-length decisions
    if (run_mode) begin
      dec_valid[0] = 1'b1;
      dec_context[4:0] = 5'd17;
      dec_bit[0] = run_hit;
      if (run_hit) begin
        dec_valid[1] = 1'b1;
        dec_valid[2] = 1'b1;
        dec_context[9:5] = 5'd18;
        dec_context[14:10] = 5'd18;
        dec_bit[1] = run_row[1];
        dec_bit[2] = run_row[0];
      end
    end

    for (int r = 0; r < 4; r++) begin
      case (pass)
        PASS_MRP: begin
          if (sig_old[r]) begin
            dec_valid[3 + 2 * r] = 1'b1;
            dec_context[5 * (3 + 2 * r) +: 5] = refined[r] ? 5'd16 : (any_neighbour[r] ? 5'd15 : 5'd14);
            dec_bit[3 + 2 * r] = bit_p[r];
            coded[r] = 1'b1;
            distortion = distortion + {4'd0, refinement_value(low_bits[3 * r +: 3])};
          end
        end
        default: begin
          coded[r] = (pass == PASS_SPP) ? spp_row[r] : cleanup_row[r];
          if (coded[r] && !(run_mode && (2'(r) == run_row))) begin
            dec_valid[3 + 2 * r] = 1'b1;
          end
          dec_context[5 * (3 + 2 * r) +: 5] = zero_code[r];
          dec_bit[3 + 2 * r] = bit_p[r];
          dec_valid[4 + 2 * r] = new_sig[r];
          dec_context[5 * (4 + 2 * r) +: 5] = sign_code[r][5:1];
          dec_bit[4 + 2 * r] = sign[r] ^ sign_code[r][0];
          if (new_sig[r]) begin
            distortion = distortion + {2'd0, significance_value(low_bits[3 * r +: 3])};
          end
        end
      endcase
    end
    sig_out = sig_in | new_sig;
  end

endmodule
