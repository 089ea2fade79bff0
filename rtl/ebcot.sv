module ebcot #(
  parameter int         NUM_CODERS = 4,
  parameter logic [6:0] RING_NODE  = 7'h01
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        wv_valid,
  output logic        wv_ready,
  input  logic [63:0] wv_data,
  input  logic        wv_first,
  input  logic [15:0] wv_tag,
  input  logic [1:0]  wv_band,
  input  logic [15:0] wv_weight,
  input  logic        wv_group_end,

  output logic        t2_valid,
  input  logic        t2_ready,
  output logic [31:0] t2_data,
  output logic [15:0] t2_tag,
  output logic        t2_last,
  output logic [2:0]  t2_bytes,

  output logic        tr_valid,
  input  logic        tr_ready,
  output logic [31:0] tr_data,
  output logic        tr_last,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // revision A1 is a metal-only change of A0 on its spare cells
`ifdef EBCOT_REVISION_A1
  localparam logic [3:0] REVISION = 4'd1;
`else
  localparam logic [3:0] REVISION = 4'd0;
`endif

  // scan chains are stitched by the flow
  logic [8:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 9'd0;

  // core reset
  logic core_reset_n;

  ebcot_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  // clock gates, one per unit, each enabled from a register
  logic loader_request;
  logic hull_request;
  logic rate_request;
  logic merge_request;
  logic ring_request;
  logic loader_enable;
  logic hull_enable;
  logic rate_enable;
  logic merge_enable;
  logic ring_enable;
  logic loader_clk;
  logic hull_clk;
  logic rate_clk;
  logic merge_clk;
  logic ring_gated_clk;
  logic ring_reset_n;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      loader_enable <= 1'b1;
      hull_enable <= 1'b1;
      rate_enable <= 1'b1;
      merge_enable <= 1'b1;
    end else begin
      loader_enable <= loader_request;
      hull_enable <= hull_request;
      rate_enable <= rate_request;
      merge_enable <= merge_request;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_enable <= 1'b1;
    end else begin
      ring_enable <= ring_request;
    end
  end

  ebcot_clock_gate u_loader_gate (
    .clk(clk_core),
    .enable(loader_enable),
    .test_enable(scan_en),
    .gated_clk(loader_clk)
  );

  ebcot_clock_gate u_hull_gate (
    .clk(clk_core),
    .enable(hull_enable),
    .test_enable(scan_en),
    .gated_clk(hull_clk)
  );

  ebcot_clock_gate u_rate_gate (
    .clk(clk_core),
    .enable(rate_enable),
    .test_enable(scan_en),
    .gated_clk(rate_clk)
  );

  ebcot_clock_gate u_merge_gate (
    .clk(clk_core),
    .enable(merge_enable),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  ebcot_clock_gate u_ring_gate (
    .clk(ring_clk),
    .enable(ring_enable),
    .test_enable(scan_en),
    .gated_clk(ring_gated_clk)
  );

  // configuration and status
  logic                  config_valid;
  logic [NUM_CODERS-1:0] coder_enable;
  logic [15:0]           budget;
  logic                  status_done;
  logic [15:0]           status_group;
  logic [15:0]           status_budget;
  logic [15:0]           status_total;
  logic                  status_truncated;

  ebcot_ring #(
    .NUM_CODERS(NUM_CODERS),
    .RING_NODE(RING_NODE),
    .REVISION(REVISION)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_gated_clk(ring_gated_clk),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .ring_reset_n(ring_reset_n),
    .ring_clock_enabled(ring_enable),
    .ring_clock_request(ring_request),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .config_valid(config_valid),
    .coder_enable(coder_enable),
    .budget(budget),
    .status_done(status_done),
    .status_group(status_group),
    .status_budget(status_budget),
    .status_total(status_total),
    .status_truncated(status_truncated)
  );

  // loader
  logic [NUM_CODERS-1:0] coder_idle;
  logic [NUM_CODERS-1:0] load_valid;
  logic [7:0]            load_address;
  logic [63:0]           load_data;
  logic [NUM_CODERS-1:0] start_valid;
  logic [15:0]           start_tag;
  logic [1:0]            start_band;
  logic [15:0]           start_weight;
  logic [3:0]            start_msb;
  logic                  start_zero;
  logic                  start_bank;
  logic [2:0]            start_slot;
  logic [1:0]            release_toggle;
  logic [1:0]            group_closed;
  logic [1:0][3:0]       group_count;
  logic [1:0][15:0]      group_budget;

  ebcot_loader #(
    .NUM_CODERS(NUM_CODERS)
  ) u_loader (
    .clk(loader_clk),
    .rst_n(core_reset_n),
    .clock_request(loader_request),
    .wv_valid(wv_valid),
    .wv_ready(wv_ready),
    .wv_data(wv_data),
    .wv_first(wv_first),
    .wv_tag(wv_tag),
    .wv_band(wv_band),
    .wv_weight(wv_weight),
    .wv_group_end(wv_group_end),
    .config_valid(config_valid),
    .coder_enable(coder_enable),
    .budget(budget),
    .coder_idle(coder_idle),
    .load_valid(load_valid),
    .load_address(load_address),
    .load_data(load_data),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .start_band(start_band),
    .start_weight(start_weight),
    .start_msb(start_msb),
    .start_zero(start_zero),
    .start_bank(start_bank),
    .start_slot(start_slot),
    .release_toggle(release_toggle),
    .group_closed(group_closed),
    .group_count(group_count),
    .group_budget(group_budget)
  );

  // coders
  logic [NUM_CODERS-1:0]       rec_valid;
  logic [NUM_CODERS-1:0]       rec_ready;
  logic [NUM_CODERS-1:0]       rec_bank;
  logic [NUM_CODERS-1:0][8:0]  rec_address;
  logic [NUM_CODERS-1:0][31:0] rec_data;
  logic [NUM_CODERS-1:0]       word_valid;
  logic [NUM_CODERS-1:0][31:0] word_data;
  logic [NUM_CODERS-1:0][2:0]  word_bytes;
  logic [NUM_CODERS-1:0]       word_last;
  logic [NUM_CODERS-1:0][15:0] word_tag;
  logic [NUM_CODERS-1:0]       credit_return;

  // an instance array, so that the coders' memories are found as u_coder[i].u_samples
  ebcot_coder #(
    .CREDITS(8)
  ) u_coder [NUM_CODERS-1:0] (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .idle(coder_idle),
    .load_valid(load_valid),
    .load_addr(load_address),
    .load_data(load_data),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .start_band(start_band),
    .start_weight(start_weight),
    .start_msb(start_msb),
    .start_zero(start_zero),
    .start_bank(start_bank),
    .start_slot(start_slot),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_bank(rec_bank),
    .rec_addr(rec_address),
    .rec_data(rec_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_bytes(word_bytes),
    .word_last(word_last),
    .word_tag(word_tag),
    .credit_return(credit_return)
  );

  // hull and rate search
  logic [1:0]       pruned;
  logic             rate_busy;
  logic             rate_read;
  logic             rate_bank;
  logic [8:0]       rate_address;
  logic [1:0][31:0] bank_data;

  ebcot_hull #(
    .NUM_CODERS(NUM_CODERS)
  ) u_hull (
    .clk(hull_clk),
    .rst_n(core_reset_n),
    .clock_enabled(hull_enable),
    .clock_request(hull_request),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_bank(rec_bank),
    .rec_address(rec_address),
    .rec_data(rec_data),
    .group_closed(group_closed),
    .group_count(group_count),
    .pruned(pruned),
    .release_toggle(release_toggle),
    .rate_busy(rate_busy),
    .rate_read(rate_read),
    .rate_bank(rate_bank),
    .rate_address(rate_address),
    .bank_data(bank_data)
  );

  ebcot_rate #(
    .REVISION(REVISION)
  ) u_rate (
    .clk(rate_clk),
    .rst_n(core_reset_n),
    .clock_request(rate_request),
    .pruned(pruned),
    .group_count(group_count),
    .group_budget(group_budget),
    .release_toggle(release_toggle),
    .busy(rate_busy),
    .read(rate_read),
    .bank(rate_bank),
    .address(rate_address),
    .bank_data(bank_data),
    .tr_valid(tr_valid),
    .tr_ready(tr_ready),
    .tr_data(tr_data),
    .tr_last(tr_last),
    .status_done(status_done),
    .status_group(status_group),
    .status_budget(status_budget),
    .status_total(status_total),
    .status_truncated(status_truncated)
  );

  // output merge
  ebcot_merge #(
    .NUM_CODERS(NUM_CODERS),
    .CREDITS(8)
  ) u_merge (
    .clk(clk_core),
    .gated_clk(merge_clk),
    .rst_n(core_reset_n),
    .clock_request(merge_request),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_bytes(word_bytes),
    .word_last(word_last),
    .word_tag(word_tag),
    .credit_return(credit_return),
    .t2_valid(t2_valid),
    .t2_ready(t2_ready),
    .t2_data(t2_data),
    .t2_tag(t2_tag),
    .t2_last(t2_last),
    .t2_bytes(t2_bytes)
  );

endmodule
