`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 512;
  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD = 20.0;

  logic clock = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  ebcot dut (
    .clk_core(clock),
    .rst_n(1'b1),
    .wv_valid(1'b0),
    .wv_data(64'd0),
    .wv_first(1'b0),
    .wv_tag(16'd0),
    .wv_band(2'd0),
    .wv_weight(16'd0),
    .wv_group_end(1'b0),
    .t2_ready(1'b0),
    .tr_ready(1'b0),
    .ring_clk(clock),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_first(1'b0),
    .ring_in_data(16'd0),
    .ring_out_ready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int flush;
  int cycles;
  int failures;
  bit stream [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr;

  // per chain: zeros to flush, a marker one, then a pseudo-random pattern from its own seed
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL scan_shift no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    flush = longest + 16;
    cycles = flush + 1 + PATTERN_BITS + longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int t = 0; t < cycles; t++) begin
        if (t < flush) begin
          stream[chain][t] = 1'b0;
        end else if (t == flush) begin
          stream[chain][t] = 1'b1;
        end else if (t <= flush + PATTERN_BITS) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[chain][t] = lfsr[0];
        end else begin
          stream[chain][t] = 1'b0;
        end
      end
      measured[chain] = -1;
      mismatches[chain] = 0;
    end

    // before edge t a chain of length L holds stream[t - L] in its last flop
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= flush && measured[chain] < 0 && scan_out[chain] === 1'b1) begin
          measured[chain] = t - flush;
        end
        if (t >= length[chain] && scan_out[chain] !== stream[chain][t - length[chain]]) begin
          mismatches[chain]++;
        end
        scan_in[chain] = stream[chain][t];
      end
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d measured %0d mismatches %0d of %0d", chain, length[chain],
               measured[chain], mismatches[chain], cycles - length[chain]);
      if (measured[chain] != length[chain] || mismatches[chain] != 0) failures++;
    end
    if (failures == 0) begin
      $display("SHIFT PASS %0d chains %0d cycles", CHAINS, cycles);
    end else begin
      $display("SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end
endmodule
