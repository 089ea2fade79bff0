`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 512;
  localparam int MAX_CYCLES = 65536;
  localparam int RESET_CYCLES = 4;
  localparam real HALF_PERIOD = 20.0;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  ebcot dut (
    .clk_core(clock),
    .rst_n(reset_n),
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
    .ring_rst_n(reset_n),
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

  task automatic clock_cycle();
    #(HALF_PERIOD) clock = 1'b1;
    #(HALF_PERIOD) clock = 1'b0;
  endtask

  // Both resets are held low for a few edges and released in the low phase of the clock, between two edges.
  // In scan mode the internal resets follow the pins, so the chains shift from the next edge on. Without that
  // bypass the reset synchronizers, which shift scan data themselves, would keep the core and the ring in reset
  // through the flush.
  task automatic reset_pulse();
    #(HALF_PERIOD / 2.0) reset_n = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) clock_cycle();
    #(HALF_PERIOD / 2.0) reset_n = 1'b1;
  endtask

  // per chain: zeros to flush, a marker one, then a pseudo-random pattern from its own seed
  task automatic shift_through(input int round);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1)) ^ (32'h0101_0101 * round);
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
      clock_cycle();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("round %0d chain %0d length %0d measured %0d mismatches %0d of %0d", round, chain, length[chain],
               measured[chain], mismatches[chain], cycles - length[chain]);
      if (measured[chain] != length[chain] || mismatches[chain] != 0) failures++;
    end
  endtask

  // round 0 shifts after the resets that start the run, round 1 after a reset in the middle of shifting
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

    failures = 0;
    for (int round = 0; round < 2; round++) begin
      reset_pulse();
      shift_through(round);
    end
    if (failures == 0) begin
      $display("SHIFT PASS %0d chains %0d cycles in 2 rounds, each after a reset released between clock edges", CHAINS, cycles);
    end else begin
      $display("SHIFT FAIL %0d of %0d chain rounds", failures, 2 * CHAINS);
    end
    $finish;
  end
endmodule
