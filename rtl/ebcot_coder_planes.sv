module ebcot_coder_planes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  msb,
  input  logic [1:0]  band,
  output logic        busy,
  output logic        sample_read,
  output logic [7:0]  read_address,
  input  logic [63:0] sample_data,
  input  logic [15:0] flag_data,
  output logic        flag_write,
  output logic [7:0]  flag_write_address,
  output logic [15:0] flag_write_data,
  output logic        decision_valid,
  output logic [4:0]  decision_context,
  output logic        decision_bit,
  output logic [1:0]  decision_kind,
  input  logic        decision_ready,
  output logic        pass_done,
  output logic [17:0] pass_sum,
  output logic [3:0]  pass_plane,
  input  logic        distortion_busy
);

  localparam logic [1:0] PASS_CUP = 2'd0;
  localparam logic [1:0] PASS_SPP = 2'd1;
  localparam logic [1:0] PASS_MRP = 2'd2;

  // pass state
  logic [1:0]  pass;
  logic [3:0]  plane;
  logic        first_plane;
  logic [14:0] mask_old;
  logic [14:0] mask_refined;
  logic [17:0] sum;

  // column summaries: near = significance in the column or around it, open = sample left for cleanup
  logic [255:0] near;
  logic [255:0] open;
  logic [255:0] bottom_sig;
  logic [255:0] top_sig;

  // column finder
  logic        find_active;
  logic [2:0]  find_stripe;
  logic [5:0]  find_from;
  logic [31:0] near_slice;
  logic [31:0] open_slice;
  logic [31:0] row_near;
  logic [31:0] row_open;
  logic        row_ok;
  logic [7:0]  row_select;
  logic [7:0]  find_select;
  logic        stripe_step;
  logic [31:0] wanted;
  logic [31:0] candidates;
  logic [4:0]  next_column;
  logic        issue;
  logic        issue_token;

  // pipeline: memory address, macro output, read register, prepared, current column
  logic        m_valid;
  logic        m_token;
  logic [7:0]  m_column;
  logic        s_valid;
  logic        s_token;
  logic [7:0]  s_column;
  logic        r_valid;
  logic        r_token;
  logic [7:0]  r_column;
  logic [63:0] r_samples;
  logic [15:0] r_flags;
  logic [63:0] capture_samples;
  logic [15:0] capture_flags;
  logic [63:0] hold_samples;
  logic [15:0] hold_flags;
  logic        hold_used;
  logic        p_valid;
  logic        p_token;
  logic [7:0]  p_column;
  logic [3:0]  p_sig;
  logic [3:0]  p_sign;
  logic [3:0]  p_bit;
  logic [3:0]  p_visited;
  logic [3:0]  p_refined;
  logic [3:0]  p_old;
  logic [11:0] p_low;
  logic [1:0]  p_edge_sign;
  logic [3:0]  p_flags;
  logic        p_work;
  logic        c_valid;
  logic        c_token;
  logic [7:0]  c_column;
  logic [3:0]  c_sig;
  logic [3:0]  c_sign;
  logic [3:0]  c_bit;
  logic [3:0]  c_visited;
  logic [3:0]  c_refined;
  logic [3:0]  c_old;
  logic [11:0] c_low;
  logic [1:0]  c_edge_sign;
  logic [3:0]  c_flags;
  logic        c_work;
  logic [2:0]  c_above;
  logic [2:0]  c_below;
  logic        c_left_ok;
  logic        c_right_ok;

  // summary update one cycle behind the coded column
  logic        late_valid;
  logic        late_spp;
  logic [7:0]  late_column;
  logic [3:0]  late_new;
  logic        late_open;
  logic [9:0]  late_sum;
  logic [33:0] late_span;
  logic [7:0]  late_stripes;
  logic [7:0]  late_home;
  logic [31:0] late_columns;
  logic        pass_done_held;
  logic [3:0]  pass_plane_held;

  // window of the last coded column
  logic        w_valid;
  logic [7:0]  w_column;
  logic [3:0]  w_sig;
  logic [3:0]  w_sign;

  // serialiser of one column's decisions
  logic [11:0] q_valid;
  logic [54:0] q_context;
  logic [10:0] q_bit;
  logic [1:0]  q_kind;
  logic [11:0] q_first;
  logic        q_emit;
  logic        q_stays;
  logic        q_push;
  logic [11:0] q_push_valid;
  logic [1:0]  q_push_kind;
  logic [11:0] next_valid;
  logic [54:0] next_context;
  logic [10:0] next_bit;
  logic [1:0]  next_kind;

  logic        rewind;
  logic [8:0]  rewind_position;
  logic        stall;
  logic        advance;
  logic        code;
  logic        end_pass;
  logic        last_pass;

  logic [3:0]  left_sig;
  logic [3:0]  left_sign;
  logic [3:0]  right_sig;
  logic [3:0]  right_sign;
  logic [10:0] dec_valid;
  logic [54:0] dec_context;
  logic [10:0] dec_bit;
  logic [3:0]  sig_out;
  logic [3:0]  coded;
  logic [9:0]  column_sum;
  logic [3:0]  new_sig;
  logic        rewind_next;
  logic [8:0]  rewind_next_position;

  logic [2:0]  p_stripe;
  logic [4:0]  p_col;
  logic [2:0]  above_fetch;
  logic [2:0]  below_fetch;
  logic [7:0]  r_above_select;
  logic [7:0]  r_below_select;
  logic [31:0] line_above;
  logic [31:0] line_below;
  logic [33:0] above_padded;
  logic [33:0] below_padded;
  logic [3:0]  prep_bit;
  logic [11:0] prep_low;
  logic [3:0]  prep_old;
  logic [3:0]  prep_refined;
  logic [3:0]  prep_visited;
  logic [3:0]  prep_sig;
  logic [17:0] shifted;
  logic [14:0] magnitude;

  function automatic logic at_most_one(input logic [11:0] value);
    logic [3:0] any;
    logic [3:0] many;
    for (int g = 0; g < 4; g++) begin
      any[g] = |value[3 * g +: 3];
      many[g] = (value[3 * g] & value[3 * g + 1]) | (value[3 * g] & value[3 * g + 2]) | (value[3 * g + 1] & value[3 * g + 2]);
    end
    return (many == 4'h0) && ((any & (any - 4'd1)) == 4'h0);
  endfunction

  function automatic logic [4:0] first_set(input logic [31:0] value);
    logic [31:0] below;
    logic [31:0] first;
    below = {value[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    first = value & ~below;
    for (int b = 0; b < 5; b++) begin
      first_set[b] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (((i >> b) & 1) == 1) begin
          first_set[b] = first_set[b] | first[i];
        end
      end
    end
  endfunction

  function automatic logic [31:0] row_of(input logic [7:0] select, input logic [255:0] rows);
    row_of = '0;
    for (int i = 0; i < 8; i++) begin
      row_of = row_of | (rows[32 * i +: 32] & {32{select[i]}});
    end
  endfunction

  // summary rows of the finder's stripe, one cycle late after the finder moves to another stripe or pass
  assign row_select = rewind ? (8'd1 << rewind_position[8:6]) : find_select;
  assign late_home = 8'd1 << late_column[7:5];
  assign late_stripes = !late_valid ? 8'd0 : ((late_new != 4'h0) ? late_home : 8'd0) | (late_new[0] ? (late_home >> 1) : 8'd0) | (late_new[3] ? (late_home << 1) : 8'd0);
  assign stripe_step = find_active && !stall && !rewind && !issue && !issue_token && row_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_near <= '0;
      row_open <= '0;
      row_ok <= 1'b0;
    end else begin
      row_ok <= !stripe_step && !start && !end_pass;
      row_near <= row_of(row_select, near) | (((row_select & late_stripes) != 8'd0) ? late_span[32:1] : 32'd0);
      row_open <= row_of(row_select, open);
      if (late_valid && late_spp && ((row_select & late_home) != 8'd0)) begin
        row_open[late_column[4:0]] <= late_open;
      end
      if (start) begin
        row_near <= '0;
        row_open <= '1;
      end
    end
  end

  assign near_slice = row_near;
  assign open_slice = row_open;
  always_comb begin
    case (pass)
      PASS_CUP: wanted = open_slice | (near_slice & ({open_slice[30:0], 1'b0} | {1'b0, open_slice[31:1]}));
      default: wanted = near_slice;
    endcase
    candidates = wanted & (32'hffffffff << find_from[4:0]);
    if (find_from[5]) begin
      candidates = '0;
    end
    next_column = first_set(candidates);
  end

  assign issue = find_active && !rewind && row_ok && (candidates != '0);
  assign issue_token = find_active && !rewind && row_ok && (candidates == '0) && (find_stripe == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      find_active <= 1'b0;
      find_stripe <= '0;
      find_select <= 8'd1;
      find_from <= '0;
    end else if (rewind) begin
      find_active <= 1'b1;
      find_stripe <= rewind_position[8:6];
      find_select <= 8'd1 << rewind_position[8:6];
      find_from <= rewind_position[5:0];
    end else if (start || end_pass) begin
      find_active <= !(end_pass && last_pass);
      find_stripe <= '0;
      find_select <= 8'd1;
      find_from <= '0;
    end else if (find_active && !stall) begin
      if (issue) begin
        find_from <= {1'b0, next_column} + 6'd1;
      end else if (issue_token) begin
        find_active <= 1'b0;
      end else if (row_ok) begin
        find_stripe <= find_stripe + 3'd1;
        find_select <= {find_select[6:0], find_select[7]};
        find_from <= '0;
      end
    end
  end

  // memory stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_token <= 1'b0;
      m_column <= '0;
    end else if (rewind) begin
      m_valid <= 1'b0;
    end else if (!stall) begin
      m_valid <= issue || issue_token;
      m_token <= issue_token;
      m_column <= {find_stripe, next_column};
    end
  end

  assign sample_read = m_valid && !m_token && !stall && !rewind;
  assign read_address = m_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_token <= 1'b0;
      s_column <= '0;
    end else if (rewind) begin
      s_valid <= 1'b0;
    end else if (!stall) begin
      s_valid <= m_valid;
      s_token <= m_token;
      s_column <= m_column;
    end
  end

  // capture registers straight after the macros
  always_ff @(posedge clk) begin
    capture_samples <= sample_data;
    capture_flags <= flag_data;
  end

  // no read is issued in a stalled cycle, so the capture is kept aside from the first stalled cycle on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_used <= 1'b0;
      hold_samples <= '0;
      hold_flags <= '0;
    end else begin
      hold_used <= stall;
      if (stall && !hold_used) begin
        hold_samples <= capture_samples;
        hold_flags <= capture_flags;
      end
    end
  end

  assign r_samples = hold_used ? hold_samples : capture_samples;
  assign r_flags = hold_used ? hold_flags : capture_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_token <= 1'b0;
      r_column <= '0;
      r_above_select <= '0;
      r_below_select <= '0;
    end else if (rewind) begin
      r_valid <= 1'b0;
    end else if (!stall) begin
      r_valid <= s_valid;
      r_token <= s_token;
      r_column <= s_column;
      r_above_select <= (8'd1 << s_column[7:5]) >> 1;
      r_below_select <= (8'd1 << s_column[7:5]) << 1;
    end
  end

  // sample preparation for the current plane and pass
  always_comb begin
    prep_bit = '0;
    prep_low = '0;
    prep_old = '0;
    prep_refined = '0;
    prep_visited = '0;
    prep_sig = '0;
    shifted = '0;
    magnitude = '0;
    for (int r = 0; r < 4; r++) begin
      magnitude = r_samples[16 * r +: 15];
      shifted = {magnitude, 3'b000} >> plane;
      prep_bit[r] = shifted[3];
      prep_low[3 * r +: 3] = (pass == PASS_MRP) ? shifted[3:1] : shifted[2:0];
      prep_old[r] = |(magnitude & mask_old);
      prep_refined[r] = |(magnitude & mask_refined);
      prep_visited[r] = !first_plane && (r_flags[r] == plane[0]);
      prep_sig[r] = prep_old[r] || ((pass != PASS_SPP) && prep_bit[r] && prep_visited[r]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_token <= 1'b0;
      p_column <= '0;
      p_sig <= '0;
      p_sign <= '0;
      p_bit <= '0;
      p_visited <= '0;
      p_refined <= '0;
      p_old <= '0;
      p_low <= '0;
      p_edge_sign <= '0;
      p_flags <= '0;
      p_work <= 1'b0;
    end else if (rewind) begin
      p_valid <= 1'b0;
    end else if (!stall) begin
      p_valid <= r_valid;
      p_token <= r_token;
      p_column <= r_column;
      p_sig <= prep_sig;
      p_sign <= {r_samples[63], r_samples[47], r_samples[31], r_samples[15]};
      p_bit <= prep_bit;
      p_visited <= prep_visited;
      p_refined <= prep_refined;
      p_old <= prep_old;
      p_low <= prep_low;
      p_edge_sign <= r_flags[5:4];
      p_flags <= r_flags[3:0];
      case (pass)
        PASS_SPP: p_work <= r_token || (prep_sig != 4'hf);
        PASS_MRP: p_work <= r_token || (prep_old != 4'h0);
        default: p_work <= r_token || ((~prep_sig & ~prep_visited) != 4'h0);
      endcase
    end
  end

  // edge rows of the neighbouring stripes, with the column being coded bypassed
  assign p_stripe = p_column[7:5];
  assign p_col = p_column[4:0];
  // edge rows of the stripes around the prepared column, loaded with the column and kept up to date

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_above <= '0;
      line_below <= '0;
    end else if (start) begin
      line_above <= '0;
      line_below <= '0;
    end else if (stall || rewind) begin
      if (late_valid && late_new[3] && (late_column[7:5] + 3'd1 == p_column[7:5]) && (p_column[7:5] != 3'd0)) begin
        line_above[late_column[4:0]] <= 1'b1;
      end
      if (late_valid && late_new[0] && (late_column[7:5] == p_column[7:5] + 3'd1) && (p_column[7:5] != 3'd7)) begin
        line_below[late_column[4:0]] <= 1'b1;
      end
    end else begin
      line_above <= row_of(r_above_select, bottom_sig);
      line_below <= row_of(r_below_select, top_sig);
      if (late_valid && late_new[3] && ((r_above_select & late_home) != 8'd0)) begin
        line_above[late_column[4:0]] <= 1'b1;
      end
      if (late_valid && late_new[0] && ((r_below_select & late_home) != 8'd0)) begin
        line_below[late_column[4:0]] <= 1'b1;
      end
    end
  end

  assign above_padded = {1'b0, line_above, 1'b0};
  assign below_padded = {1'b0, line_below, 1'b0};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      above_fetch[k] = above_padded[p_col + 6'(k)];
      below_fetch[k] = below_padded[p_col + 6'(k)];
      if ((int'(p_col) + k >= 1) && (int'(p_col) + k <= 32) && (p_stripe != 3'd0)) begin
        if (code && (c_column[7:5] == p_stripe - 3'd1) && (c_column[4:0] == 5'(p_col + 5'(k) - 5'd1)) && new_sig[3]) begin
          above_fetch[k] = 1'b1;
        end
        if (late_valid && (late_column[7:5] == p_stripe - 3'd1) && (late_column[4:0] == 5'(p_col + 5'(k) - 5'd1)) && late_new[3]) begin
          above_fetch[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_token <= 1'b0;
      c_column <= '0;
      c_sig <= '0;
      c_sign <= '0;
      c_bit <= '0;
      c_visited <= '0;
      c_refined <= '0;
      c_old <= '0;
      c_low <= '0;
      c_edge_sign <= '0;
      c_flags <= '0;
      c_work <= 1'b0;
      c_above <= '0;
      c_below <= '0;
      c_left_ok <= 1'b0;
      c_right_ok <= 1'b0;
    end else if (rewind) begin
      c_valid <= 1'b0;
    end else if (!stall) begin
      if (start || end_pass) begin
        c_left_ok <= 1'b0;
      end else if (code) begin
        c_left_ok <= (c_column[7:5] == p_column[7:5]) && (c_column[4:0] != 5'd31) && (c_column[4:0] + 5'd1 == p_column[4:0]);
      end else begin
        c_left_ok <= w_valid && (w_column[7:5] == p_column[7:5]) && (w_column[4:0] != 5'd31) && (w_column[4:0] + 5'd1 == p_column[4:0]);
      end
      c_right_ok <= r_valid && !r_token && (p_column[7:5] == r_column[7:5]) && (p_column[4:0] != 5'd31) && (p_column[4:0] + 5'd1 == r_column[4:0]);
      c_valid <= p_valid;
      c_token <= p_token;
      c_column <= p_column;
      c_sig <= p_sig;
      c_sign <= p_sign;
      c_bit <= p_bit;
      c_visited <= p_visited;
      c_refined <= p_refined;
      c_old <= p_old;
      c_low <= p_low;
      c_edge_sign <= p_edge_sign;
      c_flags <= p_flags;
      c_work <= p_work;
      c_above <= above_fetch;
      c_below <= below_fetch;
    end
  end

  // column coding
  assign left_sig = c_left_ok ? w_sig : 4'h0;
  assign left_sign = w_sign;
  assign right_sig = c_right_ok ? p_sig : 4'h0;
  assign right_sign = p_sign;

  ebcot_coder_column u_column (
    .pass        (pass),
    .band        (band),
    .sig_in      (c_sig),
    .sign        (c_sign),
    .bit_p       (c_bit),
    .visited     (c_visited),
    .refined     (c_refined),
    .sig_old     (c_old),
    .low_bits    (c_low),
    .left_sig    (left_sig),
    .left_sign   (left_sign),
    .right_sig   (right_sig),
    .right_sign  (right_sign),
    .above_sig   (c_above),
    .above_sign  (c_edge_sign[0]),
    .below_sig   (c_below),
    .below_sign  (c_edge_sign[1]),
    .dec_valid   (dec_valid),
    .dec_context (dec_context),
    .dec_bit     (dec_bit),
    .sig_out     (sig_out),
    .coded       (coded),
    .distortion  (column_sum)
  );

  // serialiser may take a new column when it holds at most the decision leaving now
  // the column waits only for a full second serialiser entry, a register, to keep the stall shallow
  assign stall = c_valid && !rewind && c_work && ((next_valid != '0) || (c_token && (distortion_busy || pass_done_held)));
  assign advance = !stall;
  assign code = c_valid && !c_token && !rewind && !stall;
  assign end_pass = c_valid && c_token && !rewind && !stall;
  assign last_pass = (pass == PASS_CUP) && (plane == 4'd0);
  assign new_sig = sig_out & ~c_sig;

  // stripe column loop: a new significance behind the finder restarts it after this column
  always_comb begin
    rewind_next = 1'b0;
    rewind_next_position = '0;
    if (code && (pass == PASS_SPP) && (new_sig != 4'h0)) begin
      if ((c_column[4:0] != 5'd31) && !c_right_ok) begin
        rewind_next = 1'b1;
      end
      if (new_sig[3] && (c_column[7:5] != 3'd7) && (!find_active || (find_stripe != c_column[7:5]))) begin
        rewind_next = 1'b1;
      end
      if (c_column[4:0] == 5'd31) begin
        rewind_next_position = {c_column[7:5] + 3'd1, 6'd0};
      end else begin
        rewind_next_position = {c_column[7:5], 1'b0, c_column[4:0] + 5'd1};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind <= 1'b0;
      rewind_position <= '0;
    end else begin
      rewind <= rewind_next;
      rewind_position <= rewind_next_position;
    end
  end

  // window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_column <= '0;
      w_sig <= '0;
      w_sign <= '0;
    end else if (start || end_pass) begin
      w_valid <= 1'b0;
    end else if (code) begin
      w_valid <= 1'b1;
      w_column <= c_column;
      w_sign <= c_sign;
      if (pass == PASS_CUP) begin
        w_sig <= c_old | c_bit;
      end else begin
        w_sig <= sig_out;
      end
    end
  end

  // coded column kept one cycle for the summary, edge row and distortion updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_spp <= 1'b0;
      late_column <= '0;
      late_new <= '0;
      late_open <= 1'b0;
      late_sum <= '0;
      late_span <= '0;
    end else begin
      late_valid <= code && !start;
      late_spp <= pass == PASS_SPP;
      late_column <= c_column;
      late_new <= new_sig;
      late_open <= (~sig_out & ~(c_visited | coded)) != 4'h0;
      late_sum <= code ? column_sum : 10'd0;
      late_span <= 34'b111 << c_column[4:0];
    end
  end

  // summaries and edge rows, set through row and column masks of the pending column
  assign late_columns = 32'd1 << late_column[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near <= '0;
      open <= '0;
      bottom_sig <= '0;
      top_sig <= '0;
    end else if (start) begin
      near <= '0;
      open <= '1;
      bottom_sig <= '0;
      top_sig <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        near[32 * i +: 32] <= near[32 * i +: 32] | (late_span[32:1] & {32{late_stripes[i]}});
        if (end_pass && (pass == PASS_CUP)) begin
          open[32 * i +: 32] <= '1;
        end else if (late_valid && late_spp && late_home[i]) begin
          open[32 * i +: 32] <= (open[32 * i +: 32] & ~late_columns) | (late_columns & {32{late_open}});
        end
        if (i < 7) begin
          bottom_sig[32 * i +: 32] <= bottom_sig[32 * i +: 32] | (late_columns & {32{late_valid && late_new[3] && late_home[i]}});
        end
        if (i > 0) begin
          top_sig[32 * i +: 32] <= top_sig[32 * i +: 32] | (late_columns & {32{late_valid && late_new[0] && late_home[i]}});
        end
      end
    end
  end

  // visited flags: the plane parity marks a sample coded in this plane, so it expires without a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_write <= 1'b0;
      flag_write_address <= '0;
      flag_write_data <= '0;
    end else begin
      flag_write <= code && (pass != PASS_MRP);
      flag_write_address <= c_column;
      flag_write_data[15:6] <= '0;
      flag_write_data[5:4] <= c_edge_sign;
      for (int r = 0; r < 4; r++) begin
        if ((pass == PASS_CUP) || coded[r]) begin
          flag_write_data[r] <= plane[0];
        end else begin
          flag_write_data[r] <= c_flags[r];
        end
      end
    end
  end

  // serialiser
  always_comb begin
    q_first = '0;
    for (int i = 11; i >= 0; i--) begin
      if (q_valid[i]) begin
        q_first = 12'd1 << i;
      end
    end
    decision_context = '0;
    decision_bit = 1'b0;
    for (int i = 0; i < 11; i++) begin
      if (q_first[i]) begin
        decision_context = q_context[5 * i +: 5];
        decision_bit = q_bit[i];
      end
    end
  end

  assign decision_valid = q_valid != '0;
  assign decision_kind = q_first[11] ? q_kind : 2'd0;
  assign q_emit = decision_valid && decision_ready;
  assign q_stays = !(at_most_one(q_valid) && (!decision_valid || decision_ready));
  assign q_push = (code && c_work) || end_pass;
  assign q_push_valid = end_pass ? 12'h800 : {1'b0, dec_valid};
  assign q_push_kind = last_pass ? 2'd2 : 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_context <= '0;
      q_bit <= '0;
      q_kind <= '0;
    end else if (q_stays) begin
      if (q_emit) begin
        q_valid <= q_valid & ~q_first;
      end
    end else if (next_valid != '0) begin
      q_valid <= next_valid;
      q_context <= next_context;
      q_bit <= next_bit;
      q_kind <= next_kind;
    end else if (q_push) begin
      q_valid <= q_push_valid;
      q_context <= dec_context;
      q_bit <= dec_bit;
      q_kind <= q_push_kind;
    end else if (q_emit) begin
      q_valid <= q_valid & ~q_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= '0;
      next_context <= '0;
      next_bit <= '0;
      next_kind <= '0;
    end else if (q_stays && q_push) begin
      next_valid <= q_push_valid;
      next_context <= dec_context;
      next_bit <= dec_bit;
      next_kind <= q_push_kind;
    end else if (!q_stays) begin
      next_valid <= '0;
    end
  end

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_CUP;
      plane <= '0;
      first_plane <= 1'b1;
      mask_old <= '0;
      mask_refined <= '0;
      busy <= 1'b0;
    end else if (start) begin
      pass <= PASS_CUP;
      plane <= msb;
      first_plane <= 1'b1;
      mask_old <= 15'h7fff << (msb + 4'd1);
      mask_refined <= 15'h7fff << (msb + 4'd2);
      busy <= 1'b1;
    end else if (end_pass) begin
      case (pass)
        PASS_CUP: begin
          if (last_pass) begin
            busy <= 1'b0;
          end else begin
            pass <= PASS_SPP;
            plane <= plane - 4'd1;
            first_plane <= 1'b0;
            mask_old <= 15'h7fff << plane;
            mask_refined <= 15'h7fff << (plane + 4'd1);
          end
        end
        PASS_SPP: pass <= PASS_MRP;
        default: pass <= PASS_CUP;
      endcase
    end
  end

  // pass sum, complete one cycle after the end of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      pass_done_held <= 1'b0;
      pass_plane_held <= '0;
    end else if (start) begin
      sum <= '0;
      pass_done_held <= 1'b0;
    end else begin
      sum <= (pass_done_held ? 18'd0 : sum) + {8'd0, late_sum};
      pass_done_held <= end_pass;
      if (end_pass) begin
        pass_plane_held <= plane;
      end
    end
  end

  assign pass_done = pass_done_held;
  assign pass_sum = sum;
  assign pass_plane = pass_plane_held;

endmodule
