`timescale 1ns/1ps
module xprop_tb;
  localparam real CORE_HALF = 4.3475;
  localparam real RING_HALF = 25.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;
  localparam int TRAFFIC_CYCLES = 40000;
  localparam int BLOCKS = 2;

  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic wv_valid = 1'b0;
  logic [63:0] wv_data = 'x;
  logic wv_first = 1'bx;
  logic [15:0] wv_tag = 'x;
  logic [1:0] wv_band = 'x;
  logic [15:0] wv_weight = 'x;
  logic wv_group_end = 1'bx;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'bx;
  logic [15:0] ring_in_data = 'x;

  wire wv_ready;
  wire t2_valid;
  wire [31:0] t2_data;
  wire [15:0] t2_tag;
  wire t2_last;
  wire [2:0] t2_bytes;
  wire tr_valid;
  wire [31:0] tr_data;
  wire tr_last;
  wire ring_in_ready;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;
  wire [8:0] scan_out;

  ebcot dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .wv_valid(wv_valid),
    .wv_ready(wv_ready),
    .wv_data(wv_data),
    .wv_first(wv_first),
    .wv_tag(wv_tag),
    .wv_band(wv_band),
    .wv_weight(wv_weight),
    .wv_group_end(wv_group_end),
    .t2_valid(t2_valid),
    .t2_ready(1'b1),
    .t2_data(t2_data),
    .t2_tag(t2_tag),
    .t2_last(t2_last),
    .t2_bytes(t2_bytes),
    .tr_valid(tr_valid),
    .tr_ready(1'b1),
    .tr_data(tr_data),
    .tr_last(tr_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ring_out_ready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks, the ring's offset from the core's
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // control outputs, each sampled on the falling edge of its clock
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"wv_ready", "t2_valid", "t2_last", "tr_valid", "tr_last", "ring_in_ready",
                             "ring_out_valid", "ring_out_first"};
  int unknown_count [OUTPUTS];
  string unknown_first [OUTPUTS];
  bit checking = 1'b0;
  string phase = "reset";
  int unknowns = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int t2_words = 0;
  int t2_ends = 0;
  int tr_words = 0;
  int ring_words = 0;

  task automatic report_unknown(input int index, input logic value);
    unknowns++;
    if (unknown_count[index] == 0) begin
      unknown_first[index] = $sformatf("%b at %t during %s", value, $realtime, phase);
    end
    unknown_count[index]++;
  endtask

  always @(negedge clk_core) if (checking) begin
    core_samples++;
    if ($isunknown(wv_ready)) report_unknown(0, wv_ready);
    if ($isunknown(t2_valid)) report_unknown(1, t2_valid);
    if ($isunknown(t2_last)) report_unknown(2, t2_last);
    if ($isunknown(tr_valid)) report_unknown(3, tr_valid);
    if ($isunknown(tr_last)) report_unknown(4, tr_last);
  end

  always @(negedge ring_clk) if (checking) begin
    ring_samples++;
    if ($isunknown(ring_in_ready)) report_unknown(5, ring_in_ready);
    if ($isunknown(ring_out_valid)) report_unknown(6, ring_out_valid);
    if ($isunknown(ring_out_first)) report_unknown(7, ring_out_first);
  end

  always @(posedge clk_core) begin
    if (t2_valid === 1'b1) t2_words++;
    if (t2_valid === 1'b1 && t2_last === 1'b1) t2_ends++;
    if (tr_valid === 1'b1) tr_words++;
  end

  always @(posedge ring_clk) if (ring_out_valid === 1'b1) ring_words++;

  // both resets at their minimum lengths, each released after its own count of edges
  initial begin
    $timeformat(-9, 1, " ns", 1);
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
      end
    join
  end

  logic [63:0] coefficients [0:BLOCKS * 256 - 1];
  logic [63:0] side [0:BLOCKS - 1];

  task automatic ring_word(input logic first, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    @(posedge ring_clk);
    while (ring_in_ready !== 1'b1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'bx;
    ring_in_data = 'x;
  endtask

  initial begin
    $readmemh("tests/cases/reset/coeff.hex", coefficients);
    $readmemh("tests/cases/reset/side.hex", side);
    if ($isunknown(coefficients[BLOCKS * 256 - 1]) || $isunknown(side[BLOCKS - 1])) begin
      $display("XPROP FAIL the code-blocks of tests/cases/reset could not be read");
      $finish;
    end

    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // a read of the ID register on the ring, then the first group's code-blocks
    phase = "traffic";
    ring_word(1'b1, {1'b0, 7'h01, 8'h00});
    ring_word(1'b0, 16'h0000);
    for (int beat = 0; beat < BLOCKS * 256; beat++) begin
      @(negedge clk_core);
      wv_valid = 1'b1;
      wv_data = coefficients[beat];
      wv_first = (beat % 256) == 0;
      wv_tag = side[beat / 256][15:0];
      wv_weight = side[beat / 256][31:16];
      wv_band = side[beat / 256][33:32];
      wv_group_end = side[beat / 256][34];
      @(posedge clk_core);
      while (wv_ready !== 1'b1) @(posedge clk_core);
    end
    @(negedge clk_core);
    wv_valid = 1'b0;
    wv_data = 'x;
    wv_first = 1'bx;
    wv_tag = 'x;
    wv_weight = 'x;
    wv_band = 'x;
    wv_group_end = 1'bx;

    fork
      wait (t2_ends >= BLOCKS && tr_words >= 2 * BLOCKS);
      repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    join_any
    phase = "drain";
    repeat (200) @(posedge clk_core);

    $display("samples core %0d ring %0d, words t2 %0d (%0d code-blocks ended) tr %0d ring %0d",
             core_samples, ring_samples, t2_words, t2_ends, tr_words, ring_words);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("unknown %s in %0d samples, first %s", names[index], unknown_count[index], unknown_first[index]);
      end
    end
    if (unknowns == 0) begin
      $display("XPROP PASS no unknown control output in %0d core and %0d ring samples", core_samples, ring_samples);
    end else begin
      $display("XPROP FAIL %0d unknown control output samples", unknowns);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("XPROP FAIL watchdog");
    $finish;
  end
endmodule
