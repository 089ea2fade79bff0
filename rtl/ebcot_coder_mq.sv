module ebcot_coder_mq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        decision_valid,
  input  logic [4:0]  decision_context,
  input  logic        decision_bit,
  input  logic [1:0]  decision_kind,
  output logic        decision_ready,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        finish,
  output logic        length_valid,
  output logic [15:0] length,
  output logic        length_last,
  input  logic        length_ready
);

  function automatic logic [15:0] probability(input logic [5:0] index);
    case (index)
      6'd0: return 16'h5601;
      6'd1: return 16'h3401;
      6'd2: return 16'h1801;
      6'd3: return 16'h0ac1;
      6'd4: return 16'h0521;
      6'd5: return 16'h0221;
      6'd6: return 16'h5601;
      6'd7: return 16'h5401;
      6'd8: return 16'h4801;
      6'd9: return 16'h3801;
      6'd10: return 16'h3001;
      6'd11: return 16'h2401;
      6'd12: return 16'h1c01;
      6'd13: return 16'h1601;
      6'd14: return 16'h5601;
      6'd15: return 16'h5401;
      6'd16: return 16'h5101;
      6'd17: return 16'h4801;
      6'd18: return 16'h3801;
      6'd19: return 16'h3401;
      6'd20: return 16'h3001;
      6'd21: return 16'h2801;
      6'd22: return 16'h2401;
      6'd23: return 16'h2201;
      6'd24: return 16'h1c01;
      6'd25: return 16'h1801;
      6'd26: return 16'h1601;
      6'd27: return 16'h1401;
      6'd28: return 16'h1201;
      6'd29: return 16'h1101;
      6'd30: return 16'h0ac1;
      6'd31: return 16'h09c1;
      6'd32: return 16'h08a1;
      6'd33: return 16'h0521;
      6'd34: return 16'h0441;
      6'd35: return 16'h02a1;
      6'd36: return 16'h0221;
      6'd37: return 16'h0141;
      6'd38: return 16'h0111;
      6'd39: return 16'h0085;
      6'd40: return 16'h0049;
      6'd41: return 16'h0025;
      6'd42: return 16'h0015;
      6'd43: return 16'h0009;
      6'd44: return 16'h0005;
      6'd45: return 16'h0001;
      6'd46: return 16'h5601;
      default: return 16'h0001;
    endcase
  endfunction

  function automatic logic [5:0] next_mps(input logic [5:0] index);
    case (index)
      6'd0: return 6'd1;
      6'd1: return 6'd2;
      6'd2: return 6'd3;
      6'd3: return 6'd4;
      6'd4: return 6'd5;
      6'd5: return 6'd38;
      6'd6: return 6'd7;
      6'd7: return 6'd8;
      6'd8: return 6'd9;
      6'd9: return 6'd10;
      6'd10: return 6'd11;
      6'd11: return 6'd12;
      6'd12: return 6'd13;
      6'd13: return 6'd29;
      6'd14: return 6'd15;
      6'd15: return 6'd16;
      6'd16: return 6'd17;
      6'd17: return 6'd18;
      6'd18: return 6'd19;
      6'd19: return 6'd20;
      6'd20: return 6'd21;
      6'd21: return 6'd22;
      6'd22: return 6'd23;
      6'd23: return 6'd24;
      6'd24: return 6'd25;
      6'd25: return 6'd26;
      6'd26: return 6'd27;
      6'd27: return 6'd28;
      6'd28: return 6'd29;
      6'd29: return 6'd30;
      6'd30: return 6'd31;
      6'd31: return 6'd32;
      6'd32: return 6'd33;
      6'd33: return 6'd34;
      6'd34: return 6'd35;
      6'd35: return 6'd36;
      6'd36: return 6'd37;
      6'd37: return 6'd38;
      6'd38: return 6'd39;
      6'd39: return 6'd40;
      6'd40: return 6'd41;
      6'd41: return 6'd42;
      6'd42: return 6'd43;
      6'd43: return 6'd44;
      6'd44: return 6'd45;
      6'd45: return 6'd45;
      6'd46: return 6'd46;
      default: return 6'd45;
    endcase
  endfunction

  function automatic logic [5:0] next_lps(input logic [5:0] index);
    case (index)
      6'd0: return 6'd1;
      6'd1: return 6'd6;
      6'd2: return 6'd9;
      6'd3: return 6'd12;
      6'd4: return 6'd29;
      6'd5: return 6'd33;
      6'd6: return 6'd6;
      6'd7: return 6'd14;
      6'd8: return 6'd14;
      6'd9: return 6'd14;
      6'd10: return 6'd17;
      6'd11: return 6'd18;
      6'd12: return 6'd20;
      6'd13: return 6'd21;
      6'd14: return 6'd14;
      6'd15: return 6'd14;
      6'd16: return 6'd15;
      6'd17: return 6'd16;
      6'd18: return 6'd17;
      6'd19: return 6'd18;
      6'd20: return 6'd19;
      6'd21: return 6'd19;
      6'd22: return 6'd20;
      6'd23: return 6'd21;
      6'd24: return 6'd22;
      6'd25: return 6'd23;
      6'd26: return 6'd24;
      6'd27: return 6'd25;
      6'd28: return 6'd26;
      6'd29: return 6'd27;
      6'd30: return 6'd28;
      6'd31: return 6'd29;
      6'd32: return 6'd30;
      6'd33: return 6'd31;
      6'd34: return 6'd32;
      6'd35: return 6'd33;
      6'd36: return 6'd34;
      6'd37: return 6'd35;
      6'd38: return 6'd36;
      6'd39: return 6'd37;
      6'd40: return 6'd38;
      6'd41: return 6'd39;
      6'd42: return 6'd40;
      6'd43: return 6'd41;
      6'd44: return 6'd42;
      6'd45: return 6'd43;
      6'd46: return 6'd46;
      default: return 6'd43;
    endcase
  endfunction

  function automatic logic [3:0] probability_zeros(input logic [5:0] index);
    case (index)
      6'd0: return 4'd1;
      6'd1: return 4'd2;
      6'd2: return 4'd3;
      6'd3: return 4'd4;
      6'd4: return 4'd5;
      6'd5: return 4'd6;
      6'd6: return 4'd1;
      6'd7: return 4'd1;
      6'd8: return 4'd1;
      6'd9: return 4'd2;
      6'd10: return 4'd2;
      6'd11: return 4'd2;
      6'd12: return 4'd3;
      6'd13: return 4'd3;
      6'd14: return 4'd1;
      6'd15: return 4'd1;
      6'd16: return 4'd1;
      6'd17: return 4'd1;
      6'd18: return 4'd2;
      6'd19: return 4'd2;
      6'd20: return 4'd2;
      6'd21: return 4'd2;
      6'd22: return 4'd2;
      6'd23: return 4'd2;
      6'd24: return 4'd3;
      6'd25: return 4'd3;
      6'd26: return 4'd3;
      6'd27: return 4'd3;
      6'd28: return 4'd3;
      6'd29: return 4'd3;
      6'd30: return 4'd4;
      6'd31: return 4'd4;
      6'd32: return 4'd4;
      6'd33: return 4'd5;
      6'd34: return 4'd5;
      6'd35: return 4'd6;
      6'd36: return 4'd6;
      6'd37: return 4'd7;
      6'd38: return 4'd7;
      6'd39: return 4'd8;
      6'd40: return 4'd9;
      6'd41: return 4'd10;
      6'd42: return 4'd11;
      6'd43: return 4'd12;
      6'd44: return 4'd13;
      6'd45: return 4'd15;
      6'd46: return 4'd1;
      default: return 4'd15;
    endcase
  endfunction

  function automatic logic exchange(input logic [5:0] index);
    return (index == 6'd0) || (index == 6'd6) || (index == 6'd14);
  endfunction

  // parallel prefix carries, since the addition sits in the one-cycle code register loop
  function automatic logic [16:0] prefix_add(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] half;
    int          low;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    half = propagate_bits;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (((i >> level) & 1) == 1) begin
          low = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[low]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[low];
        end
      end
    end
    return {generate_bits[15], half ^ {generate_bits[14:0], 1'b0}};
  endfunction

  localparam int DEPTH = 4;

  // bytes past the final ones that hold every code register bit of a pass, bit stuffing included
  localparam logic [15:0] LENGTH_MARGIN = 16'd5;

  // context states
  logic [5:0]  state_index [19];
  logic        state_mps [19];

  // interval stage
  logic        q_valid;
  logic [1:0]  q_kind;
  logic [4:0]  q_context;
  logic        q_bit;
  logic [5:0]  q_index;
  logic        q_mps;
  logic [15:0] q_probability;
  logic [15:0] interval;

  logic        a_go;
  logic [15:0] reduced;
  logic        smaller;
  logic        is_mps;
  logic        renormalise;
  logic [15:0] interval_next;
  logic [3:0]  shift;
  logic        add;
  logic [5:0]  index_next;
  logic        mps_next;
  logic [15:0] probability_next;
  logic        bypass;
  logic        take;
  logic        d_valid;
  logic [4:0]  d_context;
  logic        d_bit;
  logic [1:0]  d_kind;
  logic [5:0]  load_index;
  logic        load_mps;
  logic [15:0] load_probability;

  // queue between the interval and code stages
  logic [1:0]  f_kind [DEPTH];
  logic [15:0] f_add [DEPTH];
  logic [3:0]  f_shift [DEPTH];
  logic [2:0]  f_count;
  logic        f_push;
  logic        f_pop;

  // code stage
  logic [27:0] code;
  logic [3:0]  count;
  logic [7:0]  buffer;
  logic        first;
  logic [15:0] emitted;
  logic [2:0]  flush_step;

  logic [1:0]  h_kind;
  logic [15:0] h_add;
  logic [3:0]  h_shift;
  logic [27:0] sum;
  logic [16:0] sum_low;
  logic [11:0] code_high_next;
  logic [27:0] aligned;
  logic [27:0] shifted;
  logic        carry;
  logic        seven;
  logic        out_now;
  logic [7:0]  out_byte;
  logic [7:0]  buffer_next;
  logic [27:0] after_out;
  logic [3:0]  count_out;
  logic [3:0]  rest;
  logic        short_shift;
  logic [27:0] keep_eight;
  logic [27:0] keep_seven;
  logic [28:0] setbits_sum;
  logic [28:0] setbits_code;
  logic        setbits_low;
  logic        rewrite_head;
  logic [27:0] code_next;
  logic [3:0]  count_next;
  logic        byte_next;

  // interval arithmetic
  assign reduced = interval - q_probability;
  assign smaller = reduced < q_probability;
  assign is_mps = q_bit == q_mps;
  assign renormalise = !is_mps || !reduced[15];
  assign a_go = q_valid && (f_count != 3'(DEPTH));
  assign take = !q_valid || a_go;
  assign decision_ready = !d_valid || take;

  // decision register ahead of the context state lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_context <= '0;
      d_bit <= 1'b0;
      d_kind <= '0;
    end else if (start) begin
      d_valid <= 1'b0;
    end else if (decision_ready) begin
      d_valid <= decision_valid;
      d_context <= decision_context;
      d_bit <= decision_bit;
      d_kind <= decision_kind;
    end
  end

  always_comb begin
    if (is_mps && reduced[15]) begin
      interval_next = reduced;
      shift = 4'd0;
      add = 1'b1;
    end else if (is_mps == smaller) begin
      interval_next = q_probability << probability_zeros(q_index);
      shift = probability_zeros(q_index);
      add = 1'b0;
    end else begin
      interval_next = reduced[14] ? {reduced[14:0], 1'b0} : {reduced[13:0], 2'b00};
      shift = reduced[14] ? 4'd1 : 4'd2;
      add = 1'b1;
    end
    if (!is_mps) begin
      index_next = next_lps(q_index);
      mps_next = q_mps ^ exchange(q_index);
      probability_next = probability(next_lps(q_index));
    end else if (renormalise) begin
      index_next = next_mps(q_index);
      mps_next = q_mps;
      probability_next = probability(next_mps(q_index));
    end else begin
      index_next = q_index;
      mps_next = q_mps;
      probability_next = q_probability;
    end
  end

  // next decision's context state, bypassed when it repeats the context in flight
  assign bypass = a_go && (q_kind == 2'd0) && (q_context == d_context);
  assign load_index = bypass ? index_next : state_index[d_context];
  assign load_mps = bypass ? mps_next : state_mps[d_context];
  assign load_probability = bypass ? probability_next : probability(state_index[d_context]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_kind <= '0;
      q_context <= '0;
      q_bit <= 1'b0;
      q_index <= '0;
      q_mps <= 1'b0;
      q_probability <= '0;
    end else if (start) begin
      q_valid <= 1'b0;
    end else if (take) begin
      q_valid <= d_valid;
      q_kind <= d_kind;
      q_context <= d_context;
      q_bit <= d_bit;
      q_index <= load_index;
      q_mps <= load_mps;
      q_probability <= load_probability;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'h8000;
      for (int i = 0; i < 19; i++) begin
        state_index[i] <= '0;
        state_mps[i] <= 1'b0;
      end
    end else if (start) begin
      interval <= 16'h8000;
      for (int i = 0; i < 19; i++) begin
        state_index[i] <= '0;
        state_mps[i] <= 1'b0;
      end
      state_index[0] <= 6'd4;
      state_index[17] <= 6'd3;
      state_index[18] <= 6'd46;
    end else if (a_go && (q_kind == 2'd0)) begin
      interval <= interval_next;
      state_index[q_context] <= index_next;
      state_mps[q_context] <= mps_next;
    end
  end

  // queue with its head in a fixed entry, shifted on each pop
  assign f_push = a_go;
  assign h_kind = f_kind[0];
  assign h_add = f_add[0];
  assign h_shift = f_shift[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        f_kind[i] <= '0;
        f_add[i] <= '0;
        f_shift[i] <= '0;
      end
    end else if (start) begin
      f_count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (f_push && (3'(i) == f_count - 3'(f_pop))) begin
          f_kind[i] <= q_kind;
          f_add[i] <= (add && (q_kind == 2'd0)) ? q_probability : 16'd0;
          f_shift[i] <= (q_kind == 2'd0) ? shift : 4'd0;
        end else if (f_pop && (i < DEPTH - 1)) begin
          f_kind[i] <= f_kind[(i + 1) % DEPTH];
          f_add[i] <= f_add[(i + 1) % DEPTH];
          f_shift[i] <= f_shift[(i + 1) % DEPTH];
        end else if (rewrite_head && (i == 0)) begin
          f_add[i] <= '0;
          f_shift[i] <= rest;
        end
      end
      f_count <= f_count + 3'(f_push) - 3'(f_pop);
    end
  end

  assign code_high_next = code[27:16] + 12'd1;

  // code register and byte out
  // the code register takes one shift of the whole decision, masked to the bits left after the byte out,
  // so the addition meets a single shifter before the register
  always_comb begin
    sum_low = prefix_add(code[15:0], h_add);
    sum = {sum_low[16] ? code_high_next : code[27:16], sum_low[15:0]};
    if (h_kind == 2'd2) begin
      aligned = code << count;
    end else begin
      aligned = sum << count;
    end
    shifted = sum << h_shift;
    rest = h_shift - count;
    short_shift = h_shift < count;
    carry = aligned[27];
    seven = (buffer == 8'hff) || (carry && (buffer == 8'hfe));
    out_now = !first;
    if (buffer == 8'hff) begin
      out_byte = buffer;
      buffer_next = aligned[27:20];
    end else if (!carry) begin
      out_byte = buffer;
      buffer_next = aligned[26:19];
    end else if (buffer == 8'hfe) begin
      out_byte = 8'hff;
      buffer_next = {1'b0, aligned[26:20]};
    end else begin
      out_byte = buffer + 8'd1;
      buffer_next = aligned[26:19];
    end
    after_out = seven ? {8'd0, aligned[19:0]} : {9'd0, aligned[18:0]};
    count_out = seven ? 4'd7 : 4'd8;
    keep_eight = 28'h007ffff << rest;
    keep_seven = 28'h00fffff << rest;
    setbits_sum = {1'b0, code} + {13'd0, interval};
    setbits_code = {1'b0, code[27:16], 16'hffff};
    setbits_low = setbits_code >= setbits_sum;
  end

  always_comb begin
    f_pop = 1'b0;
    rewrite_head = 1'b0;
    code_next = code;
    count_next = count;
    byte_next = 1'b0;
    length_valid = 1'b0;
    length = emitted + LENGTH_MARGIN;
    length_last = 1'b0;
    finish = 1'b0;
    if (f_count != 3'd0) begin
      case (h_kind)
        2'd0: begin
          if (short_shift) begin
            code_next = shifted;
            count_next = count - h_shift;
            f_pop = 1'b1;
          end else begin
            byte_next = out_now;
            // a remainder of seven shifts is always left for the next cycle, so the pop never waits for the carry
            if (rest < 4'd7) begin
              code_next = shifted & (seven ? keep_seven : keep_eight);
              count_next = count_out - rest;
              f_pop = 1'b1;
            end else begin
              code_next = after_out;
              count_next = count_out;
              rewrite_head = 1'b1;
            end
          end
        end
        2'd1: begin
          length_valid = 1'b1;
          f_pop = length_ready;
        end
        default: begin
          case (flush_step)
            3'd0: code_next = {code[27:16], setbits_low ? 16'h7fff : 16'hffff};
            3'd1, 3'd2: begin
              byte_next = out_now;
              code_next = after_out;
              count_next = count_out;
            end
            3'd3: byte_next = buffer != 8'hff;
            3'd4: finish = 1'b1;
            default: begin
              length_valid = 1'b1;
              length = emitted;
              length_last = 1'b1;
              f_pop = length_ready;
            end
          endcase
        end
      endcase
    end
  end

  assign byte_valid = byte_next;
  assign byte_data = ((h_kind == 2'd2) && (flush_step == 3'd3)) ? buffer : out_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      count <= 4'd12;
      buffer <= '0;
      first <= 1'b1;
      emitted <= '0;
      flush_step <= '0;
    end else if (start) begin
      code <= '0;
      count <= 4'd12;
      buffer <= '0;
      first <= 1'b1;
      emitted <= '0;
      flush_step <= '0;
    end else if (f_count != 3'd0) begin
      code <= code_next;
      count <= count_next;
      if (byte_next) begin
        emitted <= emitted + 16'd1;
      end
      if (((h_kind == 2'd0) && !short_shift) || ((h_kind == 2'd2) && ((flush_step == 3'd1) || (flush_step == 3'd2)))) begin
        buffer <= buffer_next;
        first <= 1'b0;
      end
      if (h_kind == 2'd2) begin
        if (f_pop) begin
          flush_step <= '0;
        end else if (flush_step != 3'd5) begin
          flush_step <= flush_step + 3'd1;
        end
      end
    end
  end

endmodule
