module ebcot_coder #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        idle,
  input  logic        load_valid,
  input  logic [7:0]  load_addr,
  input  logic [63:0] load_data,
  input  logic        start_valid,
  input  logic [15:0] start_tag,
  input  logic [1:0]  start_band,
  input  logic [15:0] start_weight,
  input  logic [3:0]  start_msb,
  input  logic        start_zero,
  input  logic        start_bank,
  input  logic [2:0]  start_slot,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_bank,
  output logic [8:0]  rec_addr,
  output logic [31:0] rec_data,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [2:0]  word_bytes,
  output logic        word_last,
  output logic [15:0] word_tag,
  input  logic        credit_return
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic gated_clk;
  logic run;

  // block sideband
  logic [15:0] tag;
  logic [1:0]  band;
  logic [15:0] weight;
  logic [3:0]  msb;
  logic        bank;
  logic [2:0]  slot;
  logic        begin_coding;
  logic        begin_planes;
  logic        begin_zero;

  // record sequence
  logic [5:0]  pass_count;
  logic        end_pending;
  logic        record_push;
  logic [8:0]  record_address;
  logic [31:0] record_data;
  logic        end_push;
  logic        pass_push;

  // marker check of the pass ends waiting for their last byte
  logic [4:0]  waiting;
  logic        mark_push;
  logic [2:0]  mark_offset;
  logic        mark_value;

  // free-running side
  logic                   busy;
  logic                   finishing;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   word_taken;
  logic                   record_taken;
  logic                   out_valid;
  logic                   skid_valid;
  logic [8:0]             skid_address;
  logic [31:0]            skid_data;
  logic                   out_next;
  logic                   skid_next;
  logic                   pop;

  // sample and flag buffers
  logic [63:0] sample_data;
  logic [15:0] flag_data;
  logic [15:0] flag_unused;
  logic [63:0] row_signs;
  logic [7:0]  stripe_up;
  logic        flag_a_write;
  logic [15:0] flag_a_data;
  logic        flag_b_enable;
  logic        flag_b_write;
  logic [7:0]  flag_b_address;
  logic [15:0] flag_b_data;

  // coding units
  logic        sample_read;
  logic [7:0]  read_address;
  logic        flag_write;
  logic [7:0]  flag_write_address;
  logic [15:0] flag_write_data;
  logic        decision_valid;
  logic [4:0]  decision_context;
  logic        decision_bit;
  logic [1:0]  decision_kind;
  logic        decision_ready;
  logic        pass_done;
  logic [17:0] pass_sum;
  logic [3:0]  pass_plane;
  logic        planes_busy;
  logic        distortion_busy;
  logic        distortion_valid;
  logic [15:0] distortion_value;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        finish;
  logic        length_valid;
  logic [15:0] length;
  logic        length_last;
  logic        length_ready;
  logic        word_push;
  logic [31:0] packed_data;
  logic [2:0]  packed_bytes;
  logic        packed_last;

  ebcot_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // sideband
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      band <= '0;
      weight <= '0;
      msb <= '0;
      bank <= 1'b0;
      slot <= '0;
      begin_coding <= 1'b0;
      begin_planes <= 1'b0;
      begin_zero <= 1'b0;
    end else begin
      begin_planes <= begin_coding;
      begin_coding <= start_valid && !start_zero;
      begin_zero <= start_valid && start_zero;
      if (start_valid) begin
        tag <= start_tag;
        band <= start_band;
        weight <= start_weight;
        msb <= start_msb;
        bank <= start_bank;
        slot <= start_slot;
      end
    end
  end

  // sign of the neighbouring rows goes to the flag buffer while the block loads, both ports writing
  assign stripe_up = load_addr - 8'd32;
  assign flag_a_write = load_valid;
  assign flag_a_data = {10'd0, 1'b0, (load_addr[7:5] != 3'd0) && row_signs[31], 4'd0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_signs <= '0;
    end else if (load_valid) begin
      row_signs <= {row_signs[62:0], load_data[63]};
    end
  end

  always_comb begin
    if (load_valid) begin
      flag_b_enable = load_addr[7:5] != 3'd0;
      flag_b_write = 1'b1;
      flag_b_address = stripe_up;
      flag_b_data = {10'd0, load_data[15], (load_addr[7:5] > 3'd1) && row_signs[63], 4'd0};
    end else begin
      flag_b_enable = flag_write;
      flag_b_write = flag_write;
      flag_b_address = flag_write_address;
      flag_b_data = flag_write_data;
    end
  end

  ebcot_sram_samples u_samples (
    .clk        (gated_clk),
    .enable     (load_valid || sample_read),
    .write      (load_valid),
    .address    (load_valid ? load_addr : read_address),
    .write_data (load_data),
    .read_data  (sample_data)
  );

  ebcot_sram_flags u_flags (
    .clk          (gated_clk),
    .a_enable     (load_valid || sample_read),
    .a_write      (flag_a_write),
    .a_address    (load_valid ? load_addr : read_address),
    .a_write_data (flag_a_data),
    .a_read_data  (flag_data),
    .b_enable     (flag_b_enable),
    .b_write      (flag_b_write),
    .b_address    (flag_b_address),
    .b_write_data (flag_b_data),
    .b_read_data  (flag_unused)
  );

  ebcot_coder_planes u_planes (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .start              (begin_planes),
    .msb                (msb),
    .band               (band),
    .busy               (planes_busy),
    .sample_read        (sample_read),
    .read_address       (read_address),
    .sample_data        (sample_data),
    .flag_data          (flag_data),
    .flag_write         (flag_write),
    .flag_write_address (flag_write_address),
    .flag_write_data    (flag_write_data),
    .decision_valid     (decision_valid),
    .decision_context   (decision_context),
    .decision_bit       (decision_bit),
    .decision_kind      (decision_kind),
    .decision_ready     (decision_ready),
    .pass_done          (pass_done),
    .pass_sum           (pass_sum),
    .pass_plane         (pass_plane),
    .distortion_busy    (distortion_busy)
  );

  ebcot_coder_mq u_mq (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .start            (begin_coding),
    .decision_valid   (decision_valid),
    .decision_context (decision_context),
    .decision_bit     (decision_bit),
    .decision_kind    (decision_kind),
    .decision_ready   (decision_ready),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .finish           (finish),
    .length_valid     (length_valid),
    .length           (length),
    .length_last      (length_last),
    .length_ready     (length_ready)
  );

  ebcot_coder_distortion u_distortion (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .weight       (weight),
    .pass_done    (pass_done),
    .pass_sum     (pass_sum),
    .pass_plane   (pass_plane),
    .busy         (distortion_busy),
    .result_valid (distortion_valid),
    .result       (distortion_value),
    .result_taken (length_valid && length_ready)
  );

  ebcot_coder_packer u_packer (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (begin_coding),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .finish     (finish),
    .word_push  (word_push),
    .word_data  (packed_data),
    .word_bytes (packed_bytes),
    .word_last  (packed_last)
  );

  // pass records, marker checks and the end record
  assign length_ready = distortion_valid && !end_pending;
  assign pass_push = length_valid && length_ready;
  assign end_push = end_pending;
  assign record_push = pass_push || mark_push || end_push;

  always_comb begin
    if (end_push) begin
      record_address = {slot, 6'd63};
      record_data = {tag, 2'd0, pass_count, 4'd0, msb};
    end else if (mark_push) begin
      record_address = {slot, 6'd43 + {2'd0, pass_count[5:2]}};
      record_data = {mark_value, 26'd0, pass_count[1:0], mark_offset};
    end else begin
      record_address = {slot, pass_count};
      record_data = {length, distortion_value};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
      end_pending <= 1'b0;
    end else if (begin_coding || begin_zero) begin
      pass_count <= '0;
      end_pending <= begin_zero;
    end else if (end_push) begin
      end_pending <= 1'b0;
    end else if (pass_push) begin
      pass_count <= pass_count + 6'd1;
      end_pending <= length_last;
    end
  end

  // waiting[d] is set when a pass ended d bytes ago. With waiting[4] set, the byte leaving is byte R - 1 of that
  // pass, and whether it is 0xFF goes to the bank. A byte never leaves in the cycle of a pass record.
  assign mark_push = byte_valid && waiting[4];
  assign mark_value = byte_data == 8'hff;

  always_comb begin
    mark_offset = 3'd4;
    for (int d = 3; d >= 0; d--) begin
      if (waiting[d]) begin
        mark_offset = 3'(d);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (begin_coding || begin_zero) begin
      waiting <= '0;
    end else if (byte_valid) begin
      waiting <= {waiting[3:0], 1'b0};
    end else if (pass_push) begin
      waiting[0] <= 1'b1;
    end
  end

  // transfers seen by the free-running side only on edges that reach the gated logic
  assign word_taken = word_push && run;
  assign record_taken = record_push && run;
  assign credits_next = credits - CREDIT_BITS'(word_taken) + CREDIT_BITS'(credit_return);

  // record output register with one skid entry
  assign pop = out_valid && rec_ready;
  assign out_next = skid_valid || record_taken || (out_valid && !pop);
  assign skid_next = (out_valid && !pop) ? (skid_valid || record_taken) : (skid_valid && record_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_address <= '0;
      skid_data <= '0;
      rec_addr <= '0;
      rec_data <= '0;
      rec_bank <= 1'b0;
    end else begin
      out_valid <= out_next;
      skid_valid <= skid_next;
      if (!out_valid || pop) begin
        if (skid_valid) begin
          rec_addr <= skid_address;
          rec_data <= skid_data;
        end else if (record_taken) begin
          rec_addr <= record_address;
          rec_data <= record_data;
        end
        if (skid_valid && record_taken) begin
          skid_address <= record_address;
          skid_data <= record_data;
        end
      end else if (record_taken) begin
        skid_address <= record_address;
        skid_data <= record_data;
      end
      if (record_taken) begin
        rec_bank <= bank;
      end
    end
  end

  assign rec_valid = out_valid;

  // credits, word output and the clock enable for the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
      run <= 1'b1;
      word_valid <= 1'b0;
      word_data <= '0;
      word_bytes <= '0;
      word_last <= 1'b0;
      word_tag <= '0;
    end else begin
      credits <= credits_next;
      run <= ((credits_next != '0) || !busy) && !skid_next;
      word_valid <= word_taken;
      if (word_taken) begin
        word_data <= packed_data;
        word_bytes <= packed_bytes;
        word_last <= packed_last;
        word_tag <= tag;
      end
    end
  end

  // idle rises when the end record has left and the last word was sent before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
      busy <= 1'b0;
      finishing <= 1'b0;
    end else begin
      if (load_valid && idle) begin
        idle <= 1'b0;
      end
      if (start_valid) begin
        busy <= 1'b1;
      end
      if (end_push && run) begin
        busy <= 1'b0;
        finishing <= 1'b1;
      end
      if (finishing && !out_next && !skid_next) begin
        finishing <= 1'b0;
        idle <= 1'b1;
      end
    end
  end

endmodule
