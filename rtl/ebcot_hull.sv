module ebcot_hull #(
  parameter int NUM_CODERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clock_enabled,
  output logic                        clock_request,

  input  logic [NUM_CODERS-1:0]       rec_valid,
  output logic [NUM_CODERS-1:0]       rec_ready,
  input  logic [NUM_CODERS-1:0]       rec_bank,
  input  logic [NUM_CODERS-1:0][8:0]  rec_address,
  input  logic [NUM_CODERS-1:0][31:0] rec_data,

  input  logic [1:0]                  group_closed,
  input  logic [1:0][3:0]             group_count,

  output logic [1:0]                  pruned,
  input  logic [1:0]                  release_toggle,
  input  logic                        rate_busy,
  input  logic                        rate_read,
  input  logic                        rate_bank,
  input  logic [8:0]                  rate_address,
  output logic [1:0][31:0]            bank_data
);

  typedef enum logic [3:0] {
    IDLE,
    END_READ,
    END_WAIT,
    LAST_READ,
    LAST_WAIT,
    SCAN,
    DRAIN,
    DECIDE,
    SWEEP_CHECK,
    SWEEP_WAIT,
    SWEEP_WRITE,
    NEXT,
    MARK_READ,
    FIX_READ,
    FIX_WAIT,
    FIX_WRITE
  } prune_state_t;

  prune_state_t prune_state;
  logic         prune_bank;
  logic [2:0]   prune_slot;
  logic         prune_read;
  logic         prune_write;
  logic [5:0]   prune_word;
  logic [31:0]  prune_data;

  logic [1:0]   release_seen;
  logic [1:0]   release_event;
  logic [1:0][3:0] ends;
  logic [1:0]   complete;
  logic [1:0]   coder_access;

  assign release_event = release_toggle ^ release_seen;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      complete[b] = group_closed[b] & (ends[b] == group_count[b]) & !pruned[b];
      coder_access[b] = !pruned[b] & !(prune_state != IDLE && prune_bank == 1'(b));
    end
  end

  // record arbiters, round robin per bank
  logic [1:0][NUM_CODERS-1:0] request;
  logic [1:0][NUM_CODERS-1:0] grant;
  logic [1:0]                 granted;
  logic [1:0][$clog2(NUM_CODERS)-1:0] grant_index;
  logic [1:0][$clog2(NUM_CODERS)-1:0] last_index;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      grant[b] = '0;
      granted[b] = 1'b0;
      grant_index[b] = '0;
      for (int i = 0; i < NUM_CODERS; i++) begin
        request[b][i] = rec_valid[i] & (rec_bank[i] == 1'(b)) & coder_access[b] & clock_enabled;
      end
      for (int offset = NUM_CODERS; offset >= 1; offset--) begin
        logic [$clog2(NUM_CODERS)-1:0] candidate;
        candidate = $clog2(NUM_CODERS)'((int'(last_index[b]) + offset) % NUM_CODERS);
        if (request[b][candidate]) begin
          grant[b] = '0;
          grant[b][candidate] = 1'b1;
          granted[b] = 1'b1;
          grant_index[b] = candidate;
        end
      end
    end
  end

  assign rec_ready = grant[0] | grant[1];

  // bank ports, registered beside the macros
  logic [1:0]       port_read;
  logic [1:0]       port_write;
  logic [1:0][8:0]  port_address;
  logic [1:0][31:0] port_data;
  logic [1:0][31:0] macro_data;
  logic [1:0]       mark_write;
  logic [1:0][19:0] mark_select;
  logic [1:0][31:0] write_data;
  logic [1:0][31:0] write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_read <= 2'b00;
      port_write <= 2'b00;
      port_address <= '0;
      last_index <= '0;
      ends <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        port_read[b] <= 1'b0;
        port_write[b] <= 1'b0;
        if (prune_state != IDLE && prune_bank == 1'(b) && (prune_read || prune_write)) begin
          port_read[b] <= prune_read;
          port_write[b] <= prune_write;
          port_address[b] <= {prune_slot, prune_word};
        end else if (rate_read && rate_bank == 1'(b)) begin
          port_read[b] <= 1'b1;
          port_address[b] <= rate_address;
        end else if (granted[b]) begin
          port_write[b] <= 1'b1;
          port_address[b] <= rec_address[grant_index[b]];
          last_index[b] <= grant_index[b];
          if (rec_address[grant_index[b]][5:0] == 6'd63) begin
            ends[b] <= ends[b] + 4'd1;
          end
        end
      end
      if (prune_state == NEXT && prune_slot == 3'(group_count[prune_bank] - 4'd1)) begin
        ends[prune_bank] <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (prune_state != IDLE && prune_bank == 1'(b) && prune_write) begin
        port_data[b] <= prune_data;
      end else if (granted[b]) begin
        port_data[b] <= rec_data[grant_index[b]];
      end
    end
  end

  // a coder's write to words 43 to 62 writes data[31] to the one marker bit that data[4:0] selects
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mark_write[b] = (port_address[b][5:0] >= 6'd43) && (port_address[b][5:0] != 6'd63);
      for (int i = 0; i < 20; i++) begin
        mark_select[b][i] = (port_data[b][4:3] == 2'(i / 5)) && (port_data[b][2:0] == 3'(i % 5));
      end
      write_data[b] = {mark_write[b] ? {20{port_data[b][31]}} : port_data[b][31:12], port_data[b][11:0]};
      write_mask[b] = {~{20{mark_write[b]}} | mark_select[b], 12'hfff};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : u_bank
    ebcot_sram_hull u_sram (
      .clk(clk),
      .read_enable(port_read[b]),
      .write_enable(port_write[b]),
      .address(port_address[b]),
      .write_data(write_data[b]),
      .write_mask(write_mask[b]),
      .read_data(macro_data[b])
    );
  end

  always_ff @(posedge clk) begin
    bank_data <= macro_data;
  end

  // read returns three cycles after the request
  logic [2:0]       return_valid;
  logic [2:0]       return_last;
  logic [2:0][5:0]  return_pass;
  logic [31:0]      data;

  assign data = bank_data[prune_bank];

  // hull search state
  logic [5:0]   passes;
  logic [15:0]  final_length;
  logic [15:0]  point_length;
  logic [5:0]   word;
  logic [42:0]  on_hull;
  logic         scan_read;
  logic         scan_finished;

  // marker walk, from pass n-1 down to pass 1
  logic [5:0]   walk_pass;
  logic         walk_first;
  logic [15:0]  walk_length;
  logic [15:0]  walk_step;
  logic         walk_wide;
  logic [4:0]   walk_field;
  logic [4:0]   walk_carried;
  logic [4:0]   walk_valid;
  logic [4:0]   walk_marks;
  logic         walk_cut;

  logic         best_valid;
  logic [5:0]   best_pass;
  logic [15:0]  best_slope;
  logic [15:0]  best_length;

  assign scan_read = prune_state == SCAN;

  always_comb begin
    prune_read = 1'b0;
    prune_write = 1'b0;
    prune_word = word;
    prune_data = 32'd0;
    case (prune_state)
      END_READ: begin
        prune_read = 1'b1;
        prune_word = 6'd63;
      end
      LAST_READ: begin
        prune_read = 1'b1;
        prune_word = passes - 6'd1;
      end
      MARK_READ: begin
        prune_read = 1'b1;
        prune_word = 6'd43 + {2'd0, walk_pass[5:2]};
      end
      FIX_READ: begin
        prune_read = 1'b1;
      end
      FIX_WRITE: begin
        prune_write = 1'b1;
        prune_data = {data[31:16] - 16'd1, data[15:0]};
      end
      SCAN: begin
        prune_read = 1'b1;
      end
      DECIDE: begin
        prune_write = best_valid;
        prune_word = best_pass - 6'd1;
        prune_data = {best_length, best_slope};
      end
      SWEEP_CHECK: begin
        prune_read = word != passes && !on_hull[word];
      end
      SWEEP_WRITE: begin
        prune_write = 1'b1;
        prune_data = {(data[31:16] < final_length) ? data[31:16] : final_length, 16'h0000};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
      return_last <= 3'd0;
      return_pass <= '0;
    end else begin
      return_valid <= {return_valid[1:0], scan_read};
      return_last <= {return_last[1:0], scan_read && word == passes - 6'd1};
      return_pass <= {return_pass[1:0], word + 6'd1};
    end
  end

  // The walk keeps the marker bits of the pass in on_hull[41:37] and the pending marks in on_hull[36:32], since
  // on_hull is cleared before the scan. Bit j of the marks stands for length R - 4 + j of the pass just read.
  assign walk_pass = word + 6'd1;
  assign walk_first = word == passes - 6'd2;
  assign walk_length = data[31:16];
  assign walk_step = point_length - walk_length;
  assign walk_wide = walk_first || (walk_step >= 16'd5);
  assign walk_field = on_hull[41:37];
  assign walk_carried = walk_wide ? 5'd0 : on_hull[36:32] << walk_step[2:0];
  assign walk_valid = walk_wide ? 5'h1f : ~(5'h1f << walk_step[2:0]);
  assign walk_marks = walk_carried | (walk_field & walk_valid);
  assign walk_cut = walk_marks[4] && (walk_length < final_length);

  logic wait_done;
  logic [1:0] wait_count;

  assign wait_done = wait_count == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prune_state <= IDLE;
      prune_bank <= 1'b0;
      prune_slot <= 3'd0;
      pruned <= 2'b00;
      release_seen <= 2'b00;
      passes <= 6'd0;
      final_length <= 16'd0;
      point_length <= 16'd0;
      word <= 6'd0;
      on_hull <= '0;
      wait_count <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_event[b]) begin
          release_seen[b] <= release_toggle[b];
          pruned[b] <= 1'b0;
        end
      end

      wait_count <= 2'd0;
      case (prune_state)
        IDLE: begin
          prune_slot <= 3'd0;
          if (complete[prune_bank]) begin
            prune_state <= END_READ;
          end
        end

        // pass count from the end record
        END_READ: begin
          prune_state <= END_WAIT;
        end
        END_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_done) begin
            passes <= data[13:8];
            prune_state <= data[13:8] == 6'd0 ? NEXT : LAST_READ;
          end
        end

        // length of the last pass caps every other length
        LAST_READ: begin
          prune_state <= LAST_WAIT;
        end
        LAST_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_done) begin
            final_length <= data[31:16];
            point_length <= 16'd0;
            word <= 6'd0;
            on_hull <= '0;
            prune_state <= SCAN;
            if (passes > 6'd1) begin
              word <= passes - 6'd2;
              prune_state <= MARK_READ;
            end
          end
        end

        // lengths that end on a 0xFF byte lose that byte
        MARK_READ: begin
          prune_state <= FIX_READ;
        end
        FIX_READ: begin
          prune_state <= FIX_WAIT;
        end
        FIX_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            case (walk_pass[1:0])
              2'd0: on_hull[41:37] <= data[16:12];
              2'd1: on_hull[41:37] <= data[21:17];
              2'd2: on_hull[41:37] <= data[26:22];
              default: on_hull[41:37] <= data[31:27];
            endcase
          end
          if (wait_done) begin
            on_hull[36:32] <= walk_marks;
            point_length <= walk_length;
            if (walk_cut) begin
              prune_state <= FIX_WRITE;
            end else if (word == 6'd0) begin
              point_length <= 16'd0;
              on_hull <= '0;
              prune_state <= SCAN;
            end else begin
              word <= word - 6'd1;
              prune_state <= MARK_READ;
            end
          end
        end
        FIX_WRITE: begin
          if (word == 6'd0) begin
            point_length <= 16'd0;
            on_hull <= '0;
            prune_state <= SCAN;
          end else begin
            word <= word - 6'd1;
            prune_state <= MARK_READ;
          end
        end

        // one candidate per cycle from the current hull point to the last pass
        SCAN: begin
          word <= word + 6'd1;
          if (word == passes - 6'd1) begin
            prune_state <= DRAIN;
          end
        end
        DRAIN: begin
          if (scan_finished) begin
            prune_state <= DECIDE;
          end
        end
        DECIDE: begin
          if (best_valid) begin
            on_hull[best_pass - 6'd1] <= 1'b1;
            point_length <= best_length;
            word <= best_pass;
          end
          if (best_valid && best_pass != passes) begin
            prune_state <= SCAN;
          end else begin
            word <= 6'd0;
            prune_state <= SWEEP_CHECK;
          end
        end

        // passes off the hull get their capped length and slope 0
        SWEEP_CHECK: begin
          if (word == passes) begin
            prune_state <= NEXT;
          end else if (on_hull[word]) begin
            word <= word + 6'd1;
          end else begin
            prune_state <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_done) begin
            prune_state <= SWEEP_WRITE;
          end
        end
        SWEEP_WRITE: begin
          word <= word + 6'd1;
          prune_state <= SWEEP_CHECK;
        end

        NEXT: begin
          prune_slot <= prune_slot + 3'd1;
          prune_state <= END_READ;
          if (prune_slot == 3'(group_count[prune_bank] - 4'd1)) begin
            pruned[prune_bank] <= 1'b1;
            prune_bank <= !prune_bank;
            prune_state <= IDLE;
          end
        end

        default: begin
          prune_state <= IDLE;
        end
      endcase
    end
  end

  // candidate pipeline
  // stage a: capped length and linear distortion of the pass
  logic         a_valid;
  logic         a_last;
  logic [5:0]   a_pass;
  logic [15:0]  a_length;
  logic [51:0]  a_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_last <= 1'b0;
      a_pass <= 6'd0;
      a_length <= 16'd0;
      a_value <= 52'd0;
    end else begin
      a_valid <= return_valid[2];
      a_last <= return_last[2];
      a_pass <= return_pass[2];
      a_length <= (data[31:16] < final_length) ? data[31:16] : final_length;
      a_value <= {42'd0, data[9:0]} << data[15:10];
    end
  end

  // stage b: distortion and length gained from the hull point
  logic         b_valid;
  logic         b_last;
  logic [5:0]   b_pass;
  logic [15:0]  b_length;
  logic [15:0]  b_cost;
  logic [51:0]  gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_last <= 1'b0;
      b_pass <= 6'd0;
      b_length <= 16'd0;
      b_cost <= 16'd0;
      gain <= 52'd0;
    end else begin
      b_valid <= a_valid;
      b_last <= a_last;
      b_pass <= a_pass;
      b_length <= a_length;
      b_cost <= a_length - point_length;
      if (prune_state == DECIDE || prune_state == LAST_WAIT) begin
        gain <= 52'd0;
      end else if (a_valid) begin
        gain <= gain + a_value;
      end
    end
  end

  // stage c: base-2 logarithms
  logic         c_valid;
  logic         c_last;
  logic [5:0]   c_pass;
  logic [15:0]  c_length;
  logic         c_gain_positive;
  logic         c_cost_zero;
  logic [13:0]  c_log_gain;
  logic [11:0]  c_log_cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_last <= 1'b0;
      c_pass <= 6'd0;
      c_length <= 16'd0;
      c_gain_positive <= 1'b0;
      c_cost_zero <= 1'b0;
      c_log_gain <= 14'd0;
      c_log_cost <= 12'd0;
    end else begin
      c_valid <= b_valid;
      c_last <= b_last;
      c_pass <= b_pass;
      c_length <= b_length;
      c_gain_positive <= gain != 52'd0;
      c_cost_zero <= b_cost == 16'd0;
      c_log_gain <= log2q_gain(gain);
      c_log_cost <= log2q_cost(b_cost);
    end
  end

  // stage d: slope
  logic         d_valid;
  logic         d_last;
  logic [5:0]   d_pass;
  logic [15:0]  d_length;
  logic [15:0]  d_slope;
  logic signed [16:0] difference;

  assign difference = $signed({3'd0, c_log_gain}) - $signed({5'd0, c_log_cost}) + 17'sd4096;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_last <= 1'b0;
      d_pass <= 6'd0;
      d_length <= 16'd0;
      d_slope <= 16'd0;
    end else begin
      d_valid <= c_valid & c_gain_positive;
      d_last <= c_valid & c_last;
      d_pass <= c_pass;
      d_length <= c_length;
      if (c_cost_zero) begin
        d_slope <= 16'hFFFE;
      end else if (difference < 17'sd1) begin
        d_slope <= 16'd1;
      end else if (difference > 17'sd65534) begin
        d_slope <= 16'hFFFE;
      end else begin
        d_slope <= difference[15:0];
      end
    end
  end

  // stage e: steepest candidate, ties to the later pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_pass <= 6'd0;
      best_slope <= 16'd0;
      best_length <= 16'd0;
      scan_finished <= 1'b0;
    end else begin
      scan_finished <= d_last;
      if (prune_state == DECIDE || prune_state == LAST_WAIT) begin
        best_valid <= 1'b0;
      end else if (d_valid && (!best_valid || d_slope >= best_slope)) begin
        best_valid <= 1'b1;
        best_pass <= d_pass;
        best_slope <= d_slope;
        best_length <= d_length;
      end
    end
  end

  function automatic logic [13:0] log2q_gain(input logic [51:0] value);
    logic [5:0]  exponent;
    logic [7:0]  fraction;
    exponent = 6'd0;
    for (int b = 0; b < 52; b++) begin
      if (value[b]) begin
        exponent = 6'(b);
      end
    end
    fraction = 8'((value << (6'd51 - exponent)) >> 43);
    return {exponent, fraction};
  endfunction

  function automatic logic [11:0] log2q_cost(input logic [15:0] value);
    logic [3:0]  exponent;
    logic [7:0]  fraction;
    exponent = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        exponent = 4'(b);
      end
    end
    fraction = 8'((value << (4'd15 - exponent)) >> 7);
    return {exponent, fraction};
  endfunction

  // clock request
  assign clock_request = (|rec_valid) | (prune_state != IDLE) | complete[prune_bank] | rate_busy | (|release_event)
                       | (|port_read) | (|port_write) | (|return_valid) | a_valid | b_valid | c_valid | d_valid;

endmodule
