module ebcot_tb;

  import ebcot_monitor::*;

  localparam logic [6:0] RING_NODE = 7'h01;
`ifdef EBCOT_REVISION_A1
  localparam logic [3:0] REVISION = 4'd1;
`else
  localparam logic [3:0] REVISION = 4'd0;
`endif
  localparam int CROSSING_RING_CYCLES = 40;
  localparam int STATUS_RING_CYCLES = 42;
  localparam int CORE_RESET_MIN_CYCLES = 24;
  localparam int RING_RESET_MIN_CYCLES = 4;
  localparam int CORE_SYNC_EDGES = 3;
  localparam int RING_SYNC_EDGES = 2;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_GROUPS = 256;
  localparam int MAX_BYTES = 1 << 20;
  localparam int MAX_VIRTUAL_BLOCKS = 4096;
  localparam int MAX_VIRTUAL_GROUPS = 4096;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ENABLE = 8'h01;
  localparam logic [7:0] REG_BUDGET = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_GROUP = 8'h04;
  localparam logic [7:0] REG_GROUP_BUDGET = 8'h05;
  localparam logic [7:0] REG_GROUP_TOTAL = 8'h06;

  localparam int KIND_EXACT = 0;
  localparam int KIND_STATUS = 1;
  localparam int KIND_ID = 2;

  // ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic wv_valid = 1'b0;
  logic wv_ready;
  logic [63:0] wv_data = '0;
  logic wv_first = 1'b0;
  logic [15:0] wv_tag = '0;
  logic [1:0] wv_band = '0;
  logic [15:0] wv_weight = '0;
  logic wv_group_end = 1'b0;
  logic t2_valid;
  logic t2_ready = 1'b0;
  logic [31:0] t2_data;
  logic [15:0] t2_tag;
  logic t2_last;
  logic [2:0] t2_bytes;
  logic tr_valid;
  logic tr_ready = 1'b0;
  logic [31:0] tr_data;
  logic tr_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic ring_out_first;
  logic [15:0] ring_out_data;
  logic ring_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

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
    .t2_ready(t2_ready),
    .t2_data(t2_data),
    .t2_tag(t2_tag),
    .t2_last(t2_last),
    .t2_bytes(t2_bytes),
    .tr_valid(tr_valid),
    .tr_ready(tr_ready),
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
    .ring_out_ready(ring_out_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string case_name;
  string cases_dir;
  int seed;
  int repeat_count;
  int reset_count;
  int max_errors;
  int verbose;
  real period_ns;
  real ring_phase_ns;
  real limit_us;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_phase_ns = 1.0 + real'($urandom_range(0, 4400)) / 100.0;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
  end

  // clocks
  initial begin
    #(0.01);
    #(0.4 * period_ns);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(0.01);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // failure report
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL test=%s time=%0.3f ns: %s", test_name, $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL after %0d error(s) in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic string hex16(input logic [15:0] value);
    return $sformatf("%04h", value);
  endfunction

  // case data, one bit wider than the files so that missing lines show
  logic [64:0] coeff_file [MAX_BLOCKS * 256];
  logic [64:0] side_file [MAX_BLOCKS];
  logic [16:0] budget_file [MAX_GROUPS];
  logic [16:0] length_file [MAX_BLOCKS];
  logic [8:0] byte_file [MAX_BYTES];
  logic [32:0] record_file [MAX_BLOCKS * 2];
  logic [32:0] info_file [4];
  logic [32:0] decision_file [MAX_BLOCKS];
  logic [4:0] truncated_file [MAX_GROUPS];

  int case_blocks;
  int case_groups;
  longint case_decisions;
  int case_bytes;
  int case_group_of [MAX_BLOCKS];
  bit case_opens [MAX_BLOCKS];
  bit case_closes [MAX_BLOCKS];
  int case_group_first [MAX_GROUPS];
  int case_group_last [MAX_GROUPS];
  int case_group_total [MAX_GROUPS];
  bit case_truncated [MAX_GROUPS];
  int case_byte_offset [MAX_BLOCKS];
  int total_blocks;
  int total_groups;

  function automatic string case_file(input string name);
    return {cases_dir, "/", case_name, "/", name};
  endfunction

  task automatic load_case();
    int group;
    int slot;
    int offset;
    foreach (coeff_file[i]) coeff_file[i] = {1'b1, 64'h0};
    foreach (side_file[i]) side_file[i] = {1'b1, 64'h0};
    foreach (budget_file[i]) budget_file[i] = {1'b1, 16'h0};
    foreach (length_file[i]) length_file[i] = {1'b1, 16'h0};
    foreach (byte_file[i]) byte_file[i] = {1'b1, 8'h0};
    foreach (record_file[i]) record_file[i] = {1'b1, 32'h0};
    foreach (info_file[i]) info_file[i] = {1'b1, 32'h0};
    foreach (decision_file[i]) decision_file[i] = {1'b1, 32'h0};
    foreach (truncated_file[i]) truncated_file[i] = {1'b1, 4'h0};
    $display("case %s from %s", case_name, cases_dir);
    $readmemh(case_file("info.hex"), info_file);
    if (info_file[0][32] || info_file[1][32] || info_file[2][32]) begin
      fail($sformatf("%s holds fewer than 3 words", case_file("info.hex")));
    end
    case_blocks = int'(info_file[0][31:0]);
    case_groups = int'(info_file[1][31:0]);
    case_decisions = longint'(info_file[2][31:0]);
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS) fail($sformatf("case has %0d blocks, the bench takes 1 to %0d", case_blocks, MAX_BLOCKS));
    if (case_groups < 1 || case_groups > MAX_GROUPS) fail($sformatf("case has %0d groups, the bench takes 1 to %0d", case_groups, MAX_GROUPS));
    $readmemh(case_file("coeff.hex"), coeff_file);
    $readmemh(case_file("side.hex"), side_file);
    $readmemh(case_file("budget.hex"), budget_file);
    $readmemh(case_file("t2_len.hex"), length_file);
    $readmemh(case_file("t2_bytes.hex"), byte_file);
    $readmemh(case_file("tr.hex"), record_file);
    $readmemh(case_file("decisions.hex"), decision_file);

    // line counts
    if (coeff_file[case_blocks * 256 - 1][64] || (case_blocks * 256 < MAX_BLOCKS * 256 && !coeff_file[case_blocks * 256][64])) fail("coeff.hex does not hold 256 beats per block");
    if (side_file[case_blocks - 1][64] || !side_file[case_blocks][64]) fail("side.hex does not hold one word per block");
    if (length_file[case_blocks - 1][16] || !length_file[case_blocks][16]) fail("t2_len.hex does not hold one word per block");
    if (record_file[case_blocks * 2 - 1][32] || !record_file[case_blocks * 2][32]) fail("tr.hex does not hold two words per block");
    if (decision_file[case_blocks - 1][32] || !decision_file[case_blocks][32]) fail("decisions.hex does not hold one word per block");
    if (budget_file[case_groups - 1][16] || !budget_file[case_groups][16]) fail("budget.hex does not hold one word per group");

    // groups and offsets
    group = 0;
    slot = 0;
    offset = 0;
    for (int block = 0; block < case_blocks; block++) begin
      case_group_of[block] = group;
      case_opens[block] = (slot == 0);
      if (slot == 0) case_group_first[group] = block;
      case_byte_offset[block] = offset;
      offset += int'(length_file[block][15:0]);
      slot++;
      case_closes[block] = (slot == 8) || side_file[block][34];
      if (case_closes[block]) begin
        case_group_last[group] = block;
        group++;
        slot = 0;
      end
    end
    case_bytes = offset;
    if (slot != 0) fail("the last block of the case does not close its group");
    if (group != case_groups) fail($sformatf("info.hex gives %0d groups, side.hex makes %0d", case_groups, group));
    if (case_bytes > MAX_BYTES - 1) fail("t2_bytes.hex is larger than the bench takes");
    if (case_bytes > 0 && byte_file[case_bytes - 1][8]) fail("t2_bytes.hex holds fewer bytes than t2_len.hex adds up to");
    if (!byte_file[case_bytes][8]) fail("t2_bytes.hex holds more bytes than t2_len.hex adds up to");
    begin
      longint sum;
      sum = 0;
      for (int block = 0; block < case_blocks; block++) sum += longint'(decision_file[block][31:0]);
      if (sum != case_decisions) fail($sformatf("decisions.hex adds up to %0d, info.hex gives %0d", sum, case_decisions));
    end
    for (int g = 0; g < case_groups; g++) begin
      case_group_total[g] = 0;
      for (int block = case_group_first[g]; block <= case_group_last[g]; block++) begin
        case_group_total[g] += int'(record_file[2 * block + 1][15:0]);
      end
      if (case_group_total[g] > int'(budget_file[g][15:0])) begin
        fail($sformatf("case group %0d selects %0d bytes over its budget %0d", g, case_group_total[g], budget_file[g][15:0]));
      end
    end
    for (int block = 0; block < case_blocks; block++) begin
      if (record_file[2 * block][31:16] != side_file[block][15:0]) begin
        fail($sformatf("case block %0d: tr.hex tag %04h differs from side.hex tag %04h", block, record_file[2 * block][31:16], side_file[block][15:0]));
      end
    end
    load_truncated();
    total_blocks = case_blocks * repeat_count;
    total_groups = case_groups * repeat_count;
    if (total_blocks > MAX_VIRTUAL_BLOCKS || total_groups > MAX_VIRTUAL_GROUPS) fail("repeat count too large");
    $display("case %s: %0d blocks, %0d groups, %0d bytes, %0d decisions, repeated %0d times", case_name, case_blocks, case_groups, case_bytes, case_decisions, repeat_count);
  endtask

  // TRUNCATED of each group
  function automatic bit group_keeps_every_pass(input int group);
    for (int block = case_group_first[group]; block <= case_group_last[group]; block++) begin
      int passes;
      passes = length_file[block][15:0] == 0 ? 0 : 3 * int'(record_file[2 * block][3:0]) + 1;
      if (int'(record_file[2 * block][13:8]) != passes) return 1'b0;
    end
    return 1'b1;
  endfunction

  // a case without truncated.hex must keep every pass, so each of its groups has a threshold of 0
  task automatic load_truncated();
    int handle;
    handle = $fopen(case_file("truncated.hex"), "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(case_file("truncated.hex"), truncated_file);
      if (truncated_file[case_groups - 1][4] || !truncated_file[case_groups][4]) fail("truncated.hex does not hold one word per group");
    end
    for (int g = 0; g < case_groups; g++) begin
      if (handle == 0) begin
        if (!group_keeps_every_pass(g)) fail($sformatf("case group %0d leaves out passes, but the case has no truncated.hex", g));
        case_truncated[g] = 1'b0;
      end else begin
        if (truncated_file[g][3:1] != 0) fail($sformatf("truncated.hex holds %0h for group %0d, expected 0 or 1", truncated_file[g][3:0], g));
        if (truncated_file[g][0] && group_keeps_every_pass(g)) fail($sformatf("truncated.hex marks group %0d, which keeps every pass", g));
        case_truncated[g] = truncated_file[g][0];
      end
    end
  endtask

  // the case repeated
  function automatic int case_block(input int block);
    return block % case_blocks;
  endfunction

  function automatic int group_of(input int block);
    return (block / case_blocks) * case_groups + case_group_of[block % case_blocks];
  endfunction

  function automatic int group_first(input int group);
    return (group / case_groups) * case_blocks + case_group_first[group % case_groups];
  endfunction

  function automatic int group_last(input int group);
    return (group / case_groups) * case_blocks + case_group_last[group % case_groups];
  endfunction

  function automatic logic [15:0] group_budget(input int group);
    return budget_file[group % case_groups][15:0];
  endfunction

  function automatic int group_total(input int group);
    return case_group_total[group % case_groups];
  endfunction

  function automatic bit group_truncated(input int group);
    return case_truncated[group % case_groups];
  endfunction

  // each repetition of the case gets its own tags, so that blocks in flight never share one
  function automatic logic [15:0] tag_of(input int block);
    return side_file[case_block(block)][15:0] ^ (16'(block / case_blocks) * 16'h1111);
  endfunction

  function automatic logic [31:0] record_of(input int block, input int which);
    logic [31:0] word;
    word = record_file[2 * case_block(block) + which][31:0];
    if (which == 0) word[31:16] = tag_of(block);
    return word;
  endfunction

  function automatic int length_of(input int block);
    return int'(length_file[case_block(block)][15:0]);
  endfunction

  // run state
  bit run_started = 1'b0;
  bit run_finished = 1'b0;
  longint core_edge_count = 0;
  longint ring_edge_count = 0;
  int num_coders = 0;
  bit id_known = 1'b0;

  bit block_started [MAX_VIRTUAL_BLOCKS];
  int block_position [MAX_VIRTUAL_BLOCKS];
  bit block_t2_done [MAX_VIRTUAL_BLOCKS];
  bit group_loaded [MAX_VIRTUAL_GROUPS];
  realtime group_loaded_time [MAX_VIRTUAL_GROUPS];
  bit group_done [MAX_VIRTUAL_GROUPS];
  realtime group_done_time [MAX_VIRTUAL_GROUPS];
  bit group_record_started [MAX_VIRTUAL_GROUPS];
  int record_index = 0;
  int first_open_t2 = 0;
  int group_base = 0;

  // source state
  int source_block = 0;
  int source_beat = 0;
  bit source_presenting = 1'b0;
  bit presenting_open = 1'b0;
  int source_gap = 0;
  longint source_next_edge = 0;
  int pace_step = 0;
  bit hold_source = 1'b0;
  int source_stop_group = MAX_VIRTUAL_GROUPS;

  // output stalls
  bit freeze_outputs = 1'b0;
  longint t2_stall_until = 0;
  longint tr_stall_until = 0;

  // ring model
  logic [15:0] ring_enable_model;
  logic [15:0] ring_budget_model = 16'hFFFF;
  longint budget_change_edge = 0;
  longint enable_change_edge = 0;
  longint enable_change_core_edge = 0;
  bit budget_changing = 1'b0;
  bit ring_reset_pending = 1'b0;
  logic [15:0] budget_before_reset = 16'hFFFF;
  bit budget_override_active = 1'b0;
  logic [15:0] budget_override = 16'hFFFF;
  logic [15:0] enable_wanted;
  bit node_expect_data = 1'b0;
  logic [15:0] node_header = '0;
  int node_header_id = 0;

  // reset bookkeeping
  int core_reset_events = 0;
  int ring_reset_events = 0;
  realtime core_reset_time = -1.0e9;
  realtime core_release_time = 0.0;
  realtime ring_reset_time = -1.0e9;
  realtime ring_release_time = 0.0;
  int core_edges_since_release = 0;
  int ring_edges_since_release = 0;
  bit resets_finished = 1'b0;
  int resets_done = 0;

  // figures
  realtime first_beat_time = -1.0;
  realtime first_load_end_time = -1.0;
  realtime last_t2_time = -1.0;
  realtime last_output_time = -1.0;
  longint t2_word_count = 0;
  longint beat_count = 0;

  // progress
  localparam int INNER_READY_LOW_CYCLES = 4;
  int ready_low_run = 0;
  longint core_idle_cycles = 0;
  bit sequencer_ready = 1'b0;
  longint enable_zero_since = -1;
  int enable_test_state = 0;
  longint enable_test_edge = 0;
  int enable_zero_attempts = 0;
  logic [7:0] final_addresses [4] = '{REG_STATUS, REG_GROUP, REG_GROUP_BUDGET, REG_GROUP_TOTAL};

  function automatic bit budget_ok(input int group);
    if (budget_changing || ring_reset_pending) return 1'b0;
    if (!ring_rst_n && group_budget(group) != 16'hFFFF) return 1'b0;
    if (ring_budget_model != group_budget(group)) return 1'b0;
    return ring_edge_count >= budget_change_edge + CROSSING_RING_CYCLES;
  endfunction

  function automatic int next_open_group();
    int block;
    block = source_block;
    if (block >= total_blocks) return total_groups;
    if (source_beat != 0 || !case_opens[case_block(block)]) return group_of(block) + 1;
    return group_of(block);
  endfunction

  function automatic bit tag_in_flight(input int block);
    for (int older = first_open_t2; older < block; older++) begin
      if (block_started[older] && !block_t2_done[older] && tag_of(older) == tag_of(block)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit block_complete(input int block);
    return block_t2_done[block] && record_index >= 2 * block + 2;
  endfunction

  function automatic bit all_done();
    return source_block >= total_blocks && record_index >= 2 * total_blocks && first_open_t2 >= total_blocks;
  endfunction

  function automatic bit test_is(input string name);
    return test_name == name;
  endfunction

  // a core reset sends every group from the first incomplete one again
  function automatic void core_rollback();
    int first_incomplete;
    int group;
    int start;
    first_incomplete = total_blocks;
    for (int block = 0; block < total_blocks; block++) begin
      if (!block_complete(block)) begin
        first_incomplete = block;
        break;
      end
    end
    if (first_incomplete >= total_blocks) begin
      start = total_blocks;
      group = total_groups;
    end else begin
      group = group_of(first_incomplete);
      start = group_first(group);
    end
    if (verbose) $display("%0.3f ns: core reset, groups from %0d (block %0d) are sent again", $realtime, group, start);
    for (int block = start; block < total_blocks; block++) begin
      block_started[block] = 1'b0;
      block_position[block] = 0;
      block_t2_done[block] = (length_of(block) == 0);
    end
    for (int g = group; g < total_groups; g++) begin
      group_loaded[g] = 1'b0;
      group_done[g] = 1'b0;
      group_record_started[g] = 1'b0;
    end
    if (start < total_blocks) record_index = 2 * start;
    if (first_open_t2 > start) first_open_t2 = start;
    source_block = start;
    source_beat = 0;
    source_presenting = 1'b0;
    presenting_open = 1'b0;
    source_gap = 0;
    group_base = group;
  endfunction

  // TRUNCATED of any group from low to high, or 0 when no group has finished since the core reset
  function automatic bit truncated_possible(input bit value, input int low, input int high, input bit reset_value);
    if (REVISION == 0) return !value;
    if ((low < group_base || reset_value) && !value) return 1'b1;
    for (int g = (low < group_base ? group_base : low); g <= high; g++) if (group_truncated(g) == value) return 1'b1;
    return 1'b0;
  endfunction

  // status window
  function automatic string check_status(input logic [7:0] address, input logic [15:0] value, input realtime accept_time, input realtime out_time, input bit must_be_exact);
    realtime horizon;
    int low;
    int high;
    bit match;
    bit exact;
    bit core_recent;
    bit ring_recent;
    horizon = accept_time - STATUS_RING_CYCLES * RING_PERIOD_NS;
    core_recent = !rst_n || core_release_time > horizon - 2.0 * RING_PERIOD_NS;
    ring_recent = ring_release_time > horizon - 2.0 * RING_PERIOD_NS;
    if (address == REG_STATUS && value[15:3] != 0) return $sformatf("STATUS read %04h, expected bits 15..3 clear", value);
    if (address == REG_STATUS && REVISION == 0 && value[2]) return $sformatf("STATUS read %04h, TRUNCATED must read 0 in revision A0", value);
    low = group_base - 1;
    high = group_base - 1;
    for (int g = group_base; g < total_groups; g++) begin
      if (group_done[g] && group_done_time[g] <= horizon) low = g;
      if (group_loaded[g] && group_loaded_time[g] <= out_time) high = g;
    end
    if (high < low) high = low;
    if (core_recent || ring_recent) begin
      status_skipped++;
      // a ring reset alone returns TRUNCATED to 0 until the core's value is captured again
      if (!core_recent && address == REG_STATUS && !truncated_possible(value[2], low, high, 1'b1)) begin
        return $sformatf("STATUS read %04h after a ring reset, TRUNCATED must be its reset value 0 or that of group %0d to %0d", value, low - group_base, high - group_base);
      end
      return "";
    end
    exact = (low == high);
    if (exact) status_exact++;
    if (must_be_exact && !exact) return $sformatf("final status read is ambiguous (groups %0d to %0d)", low, high);
    match = 1'b0;
    case (address)
      REG_STATUS: begin
        if (value[0] != 1'b1) return $sformatf("STATUS read %04h, expected bit 0 set", value);
        if (low >= group_base && !value[1]) return $sformatf("STATUS read %04h, group %0d had finished", value, low - group_base);
        if (high < group_base && value[1]) return $sformatf("STATUS read %04h, no group had finished since the core reset", value);
        if (!truncated_possible(value[2], low, high, 1'b0)) begin
          if (low < group_base) return $sformatf("STATUS read %04h, TRUNCATED must be 0 while no group has finished since the core reset", value);
          return $sformatf("STATUS read %04h, TRUNCATED does not match group %0d to %0d (group %0d has %0d)", value, low - group_base, high - group_base, low - group_base, group_truncated(low));
        end
        if (truncated_possible(1'b0, low, high, 1'b0) != truncated_possible(1'b1, low, high, 1'b0)) begin
          if (value[2]) truncated_ones++;
          else truncated_zeros++;
        end
        match = 1'b1;
      end
      REG_GROUP: begin
        if (low < group_base && value == 16'h0000) match = 1'b1;
        for (int g = (low < group_base ? group_base : low); g <= high; g++) if (value == 16'((g - group_base) & 16'hFFFF)) match = 1'b1;
      end
      REG_GROUP_BUDGET: begin
        if (low < group_base && value == 16'h0000) match = 1'b1;
        for (int g = (low < group_base ? group_base : low); g <= high; g++) if (value == group_budget(g)) match = 1'b1;
      end
      REG_GROUP_TOTAL: begin
        if (low < group_base && value == 16'h0000) match = 1'b1;
        for (int g = (low < group_base ? group_base : low); g <= high; g++) if (value == 16'(group_total(g))) match = 1'b1;
      end
      default: match = 1'b1;
    endcase
    if (!match) begin
      if (low < group_base) return $sformatf("register %02h read %04h, expected no group finished yet (reset value 0) or a group up to %0d", address, value, high - group_base);
      return $sformatf("register %02h read %04h, expected that of group %0d to %0d (budget %04h, total %0d, for group %0d)", address, value, low - group_base, high - group_base, group_budget(low), group_total(low), low - group_base);
    end
    return "";
  endfunction

  // ring words
  typedef struct packed {
    logic [31:0] id;
    logic first;
    logic [15:0] data;
  } ring_word_t;

  typedef struct packed {
    logic [31:0] id;
    logic is_read;
    logic [1:0] kind;
    logic [7:0] address;
    logic first;
    logic [15:0] data;
    logic [63:0] accept_ps;
  } ring_expect_t;

  ring_word_t ring_tx_queue [$];
  ring_expect_t ring_expect_queue [$];
  ring_word_t ring_presented;
  bit ring_presenting = 1'b0;
  int message_count = 0;
  int last_accepted_message = 0;
  int read_done [int];
  logic [15:0] read_value [int];
  int reads_outstanding [$];
  int ring_gap = 0;
  longint ring_words_out = 0;
  longint broken_messages = 0;
  longint foreign_messages = 0;
  longint status_checks = 0;
  longint status_exact = 0;
  longint status_skipped = 0;
  longint truncated_ones = 0;
  longint truncated_zeros = 0;
  int directed_status_reads = 0;
  int core_accesses_after_reset = 0;
  int ring_accesses_after_reset = 0;
  int burst_after_stall = 0;

  function automatic logic [15:0] enable_mask();
    return 16'((1 << num_coders) - 1);
  endfunction

  function automatic void ring_model_reset();
    ring_enable_model = id_known ? enable_mask() : 16'h000F;
    ring_budget_model = 16'hFFFF;
    node_expect_data = 1'b0;
    ring_expect_queue.delete();
    foreach (reads_outstanding[i]) read_done[reads_outstanding[i]] = 2;
    reads_outstanding.delete();
  endfunction

  function automatic void ring_accept(input ring_word_t word);
    ring_expect_t expect_word;
    expect_word.id = word.id;
    expect_word.kind = 2'(KIND_EXACT);
    expect_word.is_read = 1'b0;
    expect_word.address = '0;
    expect_word.first = word.first;
    expect_word.data = word.data;
    expect_word.accept_ps = 64'($realtime * 1000.0);
    if (word.first) begin
      if (node_expect_data) begin
        broken_messages++;
        if (!node_header[15] && node_header[14:8] == RING_NODE && read_done.exists(node_header_id) && read_done[node_header_id] == 0) read_done[node_header_id] = 2;
      end
      node_expect_data = 1'b1;
      node_header = word.data;
      node_header_id = int'(word.id);
    end else if (node_expect_data) begin
      node_expect_data = 1'b0;
      if (node_header[14:8] == RING_NODE) begin
        if (node_header[15]) begin
          if (node_header[7:0] == REG_ENABLE) begin
            ring_enable_model = id_known ? (word.data & enable_mask()) : word.data;
            enable_change_edge = ring_edge_count;
            enable_change_core_edge = core_edge_count;
          end
          if (node_header[7:0] == REG_BUDGET) begin
            if (ring_budget_model != word.data) budget_change_edge = ring_edge_count;
            ring_budget_model = word.data;
          end
        end else begin
          expect_word.id = 32'(node_header_id);
          expect_word.is_read = 1'b1;
          expect_word.address = node_header[7:0];
          case (node_header[7:0])
            REG_ID: expect_word.kind = 2'(KIND_ID);
            REG_ENABLE: expect_word.data = ring_enable_model;
            REG_BUDGET: expect_word.data = ring_budget_model;
            REG_STATUS, REG_GROUP, REG_GROUP_BUDGET, REG_GROUP_TOTAL: expect_word.kind = 2'(KIND_STATUS);
            default: expect_word.data = 16'h0000;
          endcase
        end
      end else begin
        foreign_messages++;
      end
    end else begin
      broken_messages++;
      if (read_done.exists(int'(word.id)) && read_done[int'(word.id)] == 0) read_done[int'(word.id)] = 2;
    end
    if (!word.first && word.id != 0 && int'(word.id) > last_accepted_message) last_accepted_message = int'(word.id);
    ring_expect_queue.push_back(expect_word);
  endfunction

  function automatic void ring_output(input logic first, input logic [15:0] data);
    ring_expect_t expect_word;
    string problem;
    ring_words_out++;
    if (ring_expect_queue.size() == 0) begin
      fail($sformatf("ring_out word first=%0d data=%04h with no word outstanding in the node", first, data));
      return;
    end
    expect_word = ring_expect_queue.pop_front();
    if (first !== expect_word.first) fail($sformatf("ring_out first=%0d, expected %0d (data %04h)", first, expect_word.first, data));
    case (int'(expect_word.kind))
      KIND_EXACT: begin
        if (data !== expect_word.data) begin
          if (expect_word.is_read) fail($sformatf("ring_out data %04h, expected %04h from a read of register %02h", data, expect_word.data, expect_word.address));
          else fail($sformatf("ring_out data %04h, expected %04h forwarded unchanged (first=%0d)", data, expect_word.data, first));
        end
      end
      KIND_ID: begin
        if (!id_known) begin
          if (data[15:4] != {8'hEB, REVISION} || data[3:0] < 3 || data[3:0] > 5) begin
            fail($sformatf("ID read %04h, expected EB%0h3 to EB%0h5 in revision A%0d", data, REVISION, REVISION, REVISION));
          end
        end else if (data != {8'hEB, REVISION, 4'(num_coders)}) begin
          fail($sformatf("ID read %04h, expected %04h in revision A%0d", data, {8'hEB, REVISION, 4'(num_coders)}, REVISION));
        end
      end
      KIND_STATUS: begin
        problem = check_status(expect_word.address, data, real'(expect_word.accept_ps) / 1000.0, $realtime, 1'b0);
        status_checks++;
        if (problem != "") fail(problem);
      end
      default: ;
    endcase
    if (expect_word.is_read && read_done.exists(int'(expect_word.id)) && read_done[int'(expect_word.id)] == 0) begin
      read_value[int'(expect_word.id)] = data;
      read_done[int'(expect_word.id)] = 1;
    end
  endfunction

  // ring sequencer primitives
  task automatic ring_send(input logic [15:0] header, input logic [15:0] data, output int id);
    ring_word_t word;
    message_count++;
    id = message_count;
    word.id = 32'(id);
    word.first = 1'b1;
    word.data = header;
    ring_tx_queue.push_back(word);
    word.first = 1'b0;
    word.data = data;
    ring_tx_queue.push_back(word);
  endtask

  task automatic ring_wait_accepted(input int id);
    while (last_accepted_message < id) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [6:0] node, input logic [7:0] address, input logic [15:0] value);
    int id;
    ring_send({1'b1, node, address}, value, id);
    ring_wait_accepted(id);
  endtask

  task automatic ring_read(input logic [6:0] node, input logic [7:0] address, output logic [15:0] value, output bit ok);
    int id;
    message_count++;
    id = message_count;
    read_done[id] = 0;
    reads_outstanding.push_back(id);
    begin
      ring_word_t word;
      word.id = 32'(id);
      word.first = 1'b1;
      word.data = {1'b0, node, address};
      ring_tx_queue.push_back(word);
      word.first = 1'b0;
      word.data = 16'($urandom);
      ring_tx_queue.push_back(word);
    end
    while (read_done[id] == 0) @(negedge ring_clk);
    ok = (read_done[id] == 1);
    value = ok ? read_value[id] : 16'h0000;
    read_done.delete(id);
    foreach (reads_outstanding[i]) if (reads_outstanding[i] == id) begin
      reads_outstanding.delete(i);
      break;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // source policy
  function automatic bit source_may_present();
    int block;
    block = source_block;
    if (block >= total_blocks || hold_source) return 1'b0;
    if (source_gap > 0) return 1'b0;
    if (core_edge_count < source_next_edge) return 1'b0;
    if (source_beat == 0) begin
      if (group_of(block) >= source_stop_group) return 1'b0;
      if (case_opens[case_block(block)] && !budget_ok(group_of(block))) return 1'b0;
      if (tag_in_flight(block)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int inner_gap();
    if (test_is("workload") || test_is("backpressure") || test_is("planes13") || test_is("paced") || test_is("enables")) return 0;
    if ($urandom_range(0, 31) == 0) return $urandom_range(1, 3);
    return 0;
  endfunction

  function automatic int block_gap();
    if (test_is("workload") || test_is("backpressure") || test_is("planes13") || test_is("paced") || test_is("enables")) return 0;
    case ($urandom_range(0, 7))
      0: return $urandom_range(1, 400);
      1, 2: return $urandom_range(1, 8);
      default: return 0;
    endcase
  endfunction

  function automatic void source_drive();
    int block;
    logic [64:0] side;
    block = source_block;
    if (!source_presenting) begin
      if (source_gap > 0) source_gap--;
      if (source_may_present()) begin
        source_presenting = 1'b1;
        side = side_file[case_block(block)];
        wv_valid = 1'b1;
        wv_data = coeff_file[case_block(block) * 256 + source_beat][63:0];
        wv_first = (source_beat == 0);
        if (source_beat == 0) begin
          wv_tag = tag_of(block);
          wv_weight = side[31:16];
          wv_band = side[33:32];
          wv_group_end = side[34];
          presenting_open = case_opens[case_block(block)];
        end else begin
          wv_tag = 16'($urandom);
          wv_weight = 16'($urandom);
          wv_band = 2'($urandom);
          wv_group_end = 1'($urandom);
        end
      end else begin
        wv_valid = 1'b0;
        wv_data = {$urandom, $urandom};
        wv_first = 1'($urandom);
        wv_tag = 16'($urandom);
        wv_weight = 16'($urandom);
        wv_band = 2'($urandom);
        wv_group_end = 1'($urandom);
      end
    end
  endfunction

  function automatic void beat_accepted();
    int block;
    int group;
    block = source_block;
    group = group_of(block);
    beat_count++;
    if (first_beat_time < 0.0) first_beat_time = $realtime;
    if (source_beat == 0) begin
      if (case_opens[case_block(block)] && group - 2 >= group_base && !group_done[group - 2]) begin
        fail($sformatf("first beat of group %0d accepted before every record of group %0d, whose hull bank it takes", group - group_base, group - 2 - group_base));
      end
      if (verbose && core_edges_since_release < 2000) $display("%0.3f ns: block %0d (group %0d) taken %0d cycles after the core reset ended, budget register %04h since ring edge %0d (now %0d)", $realtime, block, group - group_base, core_edges_since_release, ring_budget_model, budget_change_edge, ring_edge_count);
      block_started[block] = 1'b1;
      block_position[block] = 0;
      block_t2_done[block] = (length_of(block) == 0);
      presenting_open = 1'b0;
      if (enable_zero_since >= 0 && ring_edge_count >= enable_zero_since + CROSSING_RING_CYCLES) begin
        fail($sformatf("first beat of block %0d accepted while every coder had been disabled for %0d ring cycles", block, ring_edge_count - enable_zero_since));
      end
    end
    source_beat++;
    source_presenting = 1'b0;
    if (source_beat == 256) begin
      if (first_load_end_time < 0.0) first_load_end_time = $realtime;
      if (case_closes[case_block(block)]) begin
        group_loaded[group] = 1'b1;
        group_loaded_time[group] = $realtime;
      end
      source_block++;
      source_beat = 0;
      source_gap = block_gap();
    end else begin
      source_gap = inner_gap();
    end
    if (test_is("paced")) begin
      pace_step++;
      source_next_edge = core_edge_count + ((pace_step % 5 == 1 || pace_step % 5 == 3) ? 19 : 18);
    end
  endfunction

  function automatic void t2_word();
    int block;
    int remaining;
    int expected_bytes;
    int offset;
    block = -1;
    for (int candidate = first_open_t2; candidate < total_blocks; candidate++) begin
      if (!block_started[candidate]) break;
      if (!block_t2_done[candidate] && tag_of(candidate) == t2_tag) begin
        block = candidate;
        break;
      end
    end
    t2_word_count++;
    last_t2_time = $realtime;
    last_output_time = $realtime;
    if (block < 0) begin
      fail($sformatf("tier-2 word %08h with tag %04h belongs to no loaded block with bytes outstanding", t2_data, t2_tag));
      return;
    end
    remaining = length_of(block) - block_position[block];
    expected_bytes = remaining >= 4 ? 4 : remaining;
    if (t2_bytes !== 3'(expected_bytes)) begin
      fail($sformatf("block %0d (tag %04h) word at byte %0d of %0d: t2_bytes=%0d, expected %0d", block, t2_tag, block_position[block], length_of(block), t2_bytes, expected_bytes));
    end
    if (t2_last !== (remaining <= 4)) begin
      fail($sformatf("block %0d (tag %04h) word at byte %0d of %0d: t2_last=%0d, expected %0d", block, t2_tag, block_position[block], length_of(block), t2_last, remaining <= 4));
    end
    offset = case_byte_offset[case_block(block)] + block_position[block];
    for (int k = 0; k < expected_bytes; k++) begin
      logic [7:0] got;
      logic [7:0] expected;
      got = t2_data[31 - 8 * k -: 8];
      expected = byte_file[offset + k][7:0];
      if (got !== expected) begin
        fail($sformatf("block %0d (tag %04h) byte %0d of %0d: got %02h, expected %02h (word %08h)", block, t2_tag, block_position[block] + k, length_of(block), got, expected, t2_data));
        break;
      end
    end
    for (int k = expected_bytes; k < 4; k++) begin
      if (t2_data[31 - 8 * k -: 8] !== 8'h00) begin
        fail($sformatf("block %0d (tag %04h) last word %08h: unused byte %0d is not 0", block, t2_tag, t2_data, k));
        break;
      end
    end
    block_position[block] += expected_bytes;
    if (block_position[block] >= length_of(block)) block_t2_done[block] = 1'b1;
    while (first_open_t2 < total_blocks && block_started[first_open_t2] && block_t2_done[first_open_t2]) first_open_t2++;
  endfunction

  function automatic void tr_word();
    int block;
    int which;
    int group;
    logic [31:0] expected;
    last_output_time = $realtime;
    if (record_index >= 2 * total_blocks) begin
      fail($sformatf("truncation word %08h (last=%0d) after every expected record", tr_data, tr_last));
      return;
    end
    block = record_index / 2;
    which = record_index % 2;
    group = group_of(block);
    expected = record_of(block, which);
    if (!group_loaded[group]) begin
      fail($sformatf("truncation word %08h for block %0d of group %0d before the group was loaded", tr_data, block, group - group_base));
    end

    // a length short of the codeword must not end on 0xFF, since the next contribution would follow it as a marker
    if (which == 1 && tr_data[15:0] != 0 && int'(tr_data[15:0]) < length_of(block)) begin
      logic [7:0] last_byte;
      last_byte = byte_file[case_byte_offset[case_block(block)] + int'(tr_data[15:0]) - 1][7:0];
      if (last_byte == 8'hFF) begin
        fail($sformatf("block %0d (tag %04h, group %0d, budget %04h): included length %0d of %0d ends on byte %02h", block, tag_of(block), group - group_base, group_budget(group), tr_data[15:0], length_of(block), last_byte));
      end
    end
    if (tr_data !== expected || tr_last !== 1'(which)) begin
      fail($sformatf("truncation word %0d (block %0d, tag %04h, group %0d, budget %04h): got %08h last=%0d, expected %08h last=%0d", record_index, block, tag_of(block), group - group_base, group_budget(group), tr_data, tr_last, expected, which));
    end
    record_index++;
    if (which == 1 && block == group_last(group)) begin
      group_done[group] = 1'b1;
      group_done_time[group] = $realtime;
    end
    while (first_open_t2 < total_blocks && block_started[first_open_t2] && block_t2_done[first_open_t2]) first_open_t2++;
  endfunction

  // output ready policy
  longint backpressure_until = -1;
  int hazard_group_stalled = -1;

  function automatic logic random_ready(input int percent_high);
    return 1'($urandom_range(0, 99) < percent_high);
  endfunction

  function automatic void ready_drive();
    logic t2_next;
    logic tr_next;
    if (test_is("workload") || test_is("paced") || test_is("planes13") || test_is("enables")) begin
      t2_next = 1'b1;
      tr_next = 1'b1;
    end else if (test_is("backpressure")) begin
      if (backpressure_until < 0 && first_beat_time >= 0.0) backpressure_until = core_edge_count + stall_cycles;
      if (backpressure_until < 0 || core_edge_count < backpressure_until) begin
        t2_next = 1'b0;
        tr_next = 1'b0;
      end else if (core_edge_count < backpressure_until + 1000) begin
        t2_next = 1'b1;
        tr_next = 1'b1;
      end else begin
        if (core_edge_count >= t2_stall_until && $urandom_range(0, 2999) == 0) t2_stall_until = core_edge_count + $urandom_range(100, 3000);
        if (core_edge_count >= tr_stall_until && $urandom_range(0, 2999) == 0) tr_stall_until = core_edge_count + $urandom_range(100, 3000);
        t2_next = random_ready(50) && core_edge_count >= t2_stall_until;
        tr_next = random_ready(50) && core_edge_count >= tr_stall_until;
      end
      // records of the second group one word in 40 cycles, slower than the rate search makes them
      if (record_index < 2 * total_blocks && group_of(record_index / 2) == case_groups) tr_next = (core_edge_count % 40) == 0;
    end else if (test_is("hazards")) begin
      if (tr_valid && record_index < 2 * total_blocks && record_index % 2 == 0) begin
        int group;
        group = group_of(record_index / 2);
        if (record_index / 2 == group_first(group) && hazard_group_stalled != group) begin
          hazard_group_stalled = group;
          tr_stall_until = core_edge_count + $urandom_range(1, 3000);
          if ($urandom_range(0, 1) == 0) t2_stall_until = core_edge_count + $urandom_range(1, 1500);
        end
      end
      if (t2_valid && t2_last && core_edge_count >= t2_stall_until && $urandom_range(0, 3) == 0) t2_stall_until = core_edge_count + $urandom_range(1, 600);
      t2_next = core_edge_count >= t2_stall_until && random_ready(85);
      tr_next = core_edge_count >= tr_stall_until && random_ready(85);
    end else begin
      if (test_is("budgets") && tr_valid && record_index < 2 * total_blocks && record_index % 2 == 0) begin
        int group;
        group = group_of(record_index / 2);
        if (record_index / 2 == group_first(group) && hazard_group_stalled != group) begin
          hazard_group_stalled = group;
          tr_stall_until = core_edge_count + $urandom_range(200, 1500);
        end
      end
      if (core_edge_count >= t2_stall_until && $urandom_range(0, 4999) == 0) t2_stall_until = core_edge_count + $urandom_range(50, 2000);
      if (core_edge_count >= tr_stall_until && $urandom_range(0, 4999) == 0) tr_stall_until = core_edge_count + $urandom_range(50, 2000);
      t2_next = core_edge_count >= t2_stall_until && random_ready(80);
      tr_next = core_edge_count >= tr_stall_until && random_ready(80);
      if (test_is("budgets") && bank_stall_hold()) tr_next = 1'b0;
    end
    if (freeze_outputs) begin
      t2_next = 1'b0;
      tr_next = 1'b0;
    end
    t2_ready = t2_next;
    tr_ready = tr_next;
  endfunction

  // core domain, sampled at the falling edge and counted at the rising edge
  typedef struct packed {
    logic wv_ready;
    logic t2_valid;
    logic [31:0] t2_data;
    logic [15:0] t2_tag;
    logic t2_last;
    logic [2:0] t2_bytes;
    logic tr_valid;
    logic [31:0] tr_data;
    logic tr_last;
    // chains 0 to 7 end on clk_core registers; chain 8 ends on ring_clk and is sampled with the ring
    logic [7:0] scan_out_core;
  } core_outputs_t;

  core_outputs_t core_mid_sample;
  int core_mid_reset_events = -1;
  core_outputs_t core_previous;
  bit core_previous_valid = 1'b0;
  int core_previous_reset_events = -1;
  logic previous_t2_ready;
  logic previous_tr_ready;

  function automatic core_outputs_t core_outputs();
    core_outputs_t sample;
    sample.wv_ready = wv_ready;
    sample.t2_valid = t2_valid;
    sample.t2_data = t2_data;
    sample.t2_tag = t2_tag;
    sample.t2_last = t2_last;
    sample.t2_bytes = t2_bytes;
    sample.tr_valid = tr_valid;
    sample.tr_data = tr_data;
    sample.tr_last = tr_last;
    sample.scan_out_core = scan_out[7:0];
    return sample;
  endfunction

  always @(negedge clk_core) begin
    core_mid_sample = core_outputs();
    core_mid_reset_events = core_reset_events;
    if (run_started && !run_finished) begin
      source_drive();
      ready_drive();
    end
  end

  always @(posedge clk_core) begin
    core_outputs_t sample;
    sample = core_outputs();
    core_edge_count++;
    if (run_started && !run_finished) begin
      core_idle_cycles++;
      if (!rst_n) begin
        core_edges_since_release = 0;
        ready_low_run = 0;
        if (sample.wv_ready !== 1'b0 || sample.t2_valid !== 1'b0 || sample.tr_valid !== 1'b0) begin
          fail($sformatf("during core reset wv_ready=%b t2_valid=%b tr_valid=%b, expected 0", sample.wv_ready, sample.t2_valid, sample.tr_valid));
        end
      end else begin
        core_edges_since_release++;
        if (core_edges_since_release == 1 && wv_valid && core_reset_events > 0 && core_release_time > 1000.0) core_accesses_after_reset++;
        if (test_is("backpressure") && backpressure_until >= 0 && core_edge_count >= backpressure_until) begin
          if (core_edge_count < backpressure_until + 600 && sample.t2_valid && t2_ready) burst_after_stall++;
        end
        if ($isunknown({sample.wv_ready, sample.t2_valid, sample.tr_valid})) fail("a core control output is unknown after reset");
        if (sample.t2_valid && $isunknown({sample.t2_data, sample.t2_tag, sample.t2_last, sample.t2_bytes})) fail("tier-2 word with unknown bits");
        if (sample.tr_valid && $isunknown({sample.tr_data, sample.tr_last})) fail("truncation word with unknown bits");
        if (core_mid_reset_events == core_reset_events && sample !== core_mid_sample) begin
          fail($sformatf("core outputs changed between clock edges (falling edge %h, rising edge %h)", core_mid_sample, sample));
        end
        if (core_previous_valid && core_previous_reset_events == core_reset_events) begin
          if (core_previous.t2_valid && !previous_t2_ready) begin
            if (!sample.t2_valid || sample.t2_data !== core_previous.t2_data || sample.t2_tag !== core_previous.t2_tag || sample.t2_last !== core_previous.t2_last || sample.t2_bytes !== core_previous.t2_bytes) begin
              fail("tier-2 word withdrawn or changed while t2_ready was low");
            end
          end
          if (core_previous.tr_valid && !previous_tr_ready) begin
            if (!sample.tr_valid || sample.tr_data !== core_previous.tr_data || sample.tr_last !== core_previous.tr_last) begin
              fail("truncation word withdrawn or changed while tr_ready was low");
            end
          end
        end
        if (source_beat != 0 && wv_valid && !sample.wv_ready) begin
          ready_low_run++;
          if (ready_low_run == INNER_READY_LOW_CYCLES + 1) begin
            fail($sformatf("block %0d beat %0d: wv_ready low for %0d cycles inside the code-block%s", source_block, source_beat, ready_low_run, sweep_context()));
          end
        end else begin
          ready_low_run = 0;
        end
        if (wv_valid && sample.wv_ready) begin
          if (core_edges_since_release <= CORE_SYNC_EDGES) begin
            fail($sformatf("beat accepted at rising edge %0d after the core reset ended", core_edges_since_release));
          end
          core_idle_cycles = 0;
          beat_accepted();
        end
        if (sample.t2_valid && t2_ready) begin
          core_idle_cycles = 0;
          t2_word();
        end
        if (sample.tr_valid && record_index < 2 * total_blocks && record_index % 2 == 0) begin
          if (record_index / 2 == group_first(group_of(record_index / 2))) group_record_started[group_of(record_index / 2)] = 1'b1;
        end
        if (sample.tr_valid && tr_ready) begin
          core_idle_cycles = 0;
          tr_word();
        end
      end
      if (all_done() || (!source_presenting && first_open_t2 >= source_block && record_index >= 2 * source_block)) core_idle_cycles = 0;
    end
    core_previous = sample;
    core_previous_valid = rst_n;
    core_previous_reset_events = core_reset_events;
    previous_t2_ready = t2_ready;
    previous_tr_ready = tr_ready;
  end

  // ring domain
  typedef struct packed {
    logic ring_in_ready;
    logic ring_out_valid;
    logic ring_out_first;
    logic [15:0] ring_out_data;
    // the end of the scan chain on ring_clk
    logic scan_out_ring;
  } ring_outputs_t;

  ring_outputs_t ring_mid_sample;
  int ring_mid_reset_events = -1;
  ring_outputs_t ring_previous;
  bit ring_previous_valid = 1'b0;
  int ring_previous_reset_events = -1;
  logic previous_ring_out_ready;

  function automatic ring_outputs_t ring_outputs();
    ring_outputs_t sample;
    sample.ring_in_ready = ring_in_ready;
    sample.ring_out_valid = ring_out_valid;
    sample.ring_out_first = ring_out_first;
    sample.ring_out_data = ring_out_data;
    sample.scan_out_ring = scan_out[8];
    return sample;
  endfunction

  longint ring_out_stall_until = 0;

  function automatic void ring_drive();
    if (!ring_presenting) begin
      if (ring_gap > 0) ring_gap--;
      if (ring_gap == 0 && ring_tx_queue.size() != 0) begin
        ring_presented = ring_tx_queue.pop_front();
        ring_presenting = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_first = ring_presented.first;
        ring_in_data = ring_presented.data;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_first = 1'($urandom);
        ring_in_data = 16'($urandom);
      end
    end
    if (test_is("ring")) begin
      if (ring_edge_count >= ring_out_stall_until && $urandom_range(0, 99) == 0) ring_out_stall_until = ring_edge_count + $urandom_range(5, 80);
      ring_out_ready = ring_edge_count >= ring_out_stall_until && random_ready(60);
    end else if (test_is("workload") || test_is("paced") || test_is("planes13")) begin
      ring_out_ready = 1'b1;
    end else begin
      ring_out_ready = random_ready(90);
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_mid_sample = ring_outputs();
    ring_mid_reset_events = ring_reset_events;
    if (run_started && !run_finished) ring_drive();
  end

  always @(posedge ring_clk) begin
    ring_outputs_t sample;
    sample = ring_outputs();
    ring_edge_count++;
    if (run_started && !run_finished) begin
      if (!ring_rst_n) begin
        ring_edges_since_release = 0;
        if (sample.ring_in_ready !== 1'b0 || sample.ring_out_valid !== 1'b0) begin
          fail($sformatf("during ring reset ring_in_ready=%b ring_out_valid=%b, expected 0", sample.ring_in_ready, sample.ring_out_valid));
        end
      end else begin
        ring_edges_since_release++;
        if (ring_edges_since_release == 1 && ring_in_valid && ring_reset_events > 0 && ring_release_time > 1000.0) ring_accesses_after_reset++;
        if ($isunknown({sample.ring_in_ready, sample.ring_out_valid})) fail("a ring control output is unknown after reset");
        if (sample.ring_out_valid && $isunknown({sample.ring_out_first, sample.ring_out_data})) fail("ring word with unknown bits");
        if (ring_mid_reset_events == ring_reset_events && sample !== ring_mid_sample) begin
          fail($sformatf("ring outputs changed between clock edges (falling edge %h, rising edge %h)", ring_mid_sample, sample));
        end
        if (ring_previous_valid && ring_previous_reset_events == ring_reset_events && ring_previous.ring_out_valid && !previous_ring_out_ready) begin
          if (!sample.ring_out_valid || sample.ring_out_first !== ring_previous.ring_out_first || sample.ring_out_data !== ring_previous.ring_out_data) begin
            fail("ring_out word withdrawn or changed while ring_out_ready was low");
          end
        end
        if (sample.ring_out_valid && ring_out_ready) ring_output(sample.ring_out_first, sample.ring_out_data);
        if (ring_in_valid && sample.ring_in_ready) begin
          if (ring_edges_since_release <= RING_SYNC_EDGES) begin
            fail($sformatf("ring word accepted at ring edge %0d after the ring reset ended", ring_edges_since_release));
          end
          ring_accept(ring_presented);
          ring_presenting = 1'b0;
          if (test_is("ring") && $urandom_range(0, 3) == 0) ring_gap = $urandom_range(1, 6);
        end
      end
    end
    ring_previous = sample;
    ring_previous_valid = ring_rst_n;
    ring_previous_reset_events = ring_reset_events;
    previous_ring_out_ready = ring_out_ready;
  end

  // clock gates open during a reset: an edge counts when its reset was already low at the falling edge before it
  localparam int QUIET_CYCLES = 64;
  bit core_reset_at_fall = 1'b0;
  bit core_reset_at_edge = 1'b0;
  realtime core_edge_time = -1.0;
  bit ring_reset_at_fall = 1'b0;
  bit ring_reset_at_edge = 1'b0;
  realtime ring_edge_time = -1.0;
  longint gate_reset_edges = 0;
  bit ring_quiet = 1'b0;
  int gates_required = 0;

  always @(posedge clk_core) begin
    core_reset_at_edge = core_reset_at_fall && !rst_n;
    core_edge_time = $realtime;
  end

  always @(negedge clk_core) begin
    if (core_reset_at_edge) begin
      gate_reset_edges++;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (unit != RING && gates[unit] > 0 && last_edge[unit] != core_edge_time) begin
          fail($sformatf("the %s clock did not run at the clk_core edge of %0.3f ns during a core reset", unit_name(unit), core_edge_time));
        end
      end
    end
    core_reset_at_fall = !rst_n;
  end

  always @(posedge ring_clk) begin
    ring_reset_at_edge = ring_reset_at_fall && !ring_rst_n;
    ring_edge_time = $realtime;
  end

  always @(negedge ring_clk) begin
    if (ring_reset_at_edge && gates[RING] > 0 && last_edge[RING] != ring_edge_time) begin
      fail($sformatf("the ring clock did not run at the ring_clk edge of %0.3f ns during a ring reset", ring_edge_time));
    end
    ring_reset_at_fall = !ring_rst_n;
  end

  // with every coder disabled and nothing offered or left to send, only the coders' clocks may run
  task automatic quiet_check();
    realtime start;
    ring_quiet = 1'b1;
    enable_wanted = 16'h0000;
    while (ring_enable_model != 16'h0000 || ring_expect_queue.size() != 0 || ring_tx_queue.size() != 0 || ring_presenting || reads_outstanding.size() != 0) begin
      @(posedge ring_clk);
    end
    ring_cycles(CROSSING_RING_CYCLES);
    start = $realtime;
    repeat (QUIET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    if (wv_ready !== 1'b0) fail("wv_ready is high with every coder disabled");
    foreach (gates[unit]) begin
      if (unit < CODER && last_edge[unit] >= start) begin
        fail($sformatf("the %s clock ran in the %0d cycles after the block fell quiet, last at %0.3f ns", unit_name(unit), QUIET_CYCLES, last_edge[unit]));
      end
    end
    $display("clock gates: open at %0d edges in a core reset, shut for %0d cycles once quiet", gate_reset_edges, QUIET_CYCLES);
  endtask

  // the monitors are bound only in the extra bench, where they may reach inside the design, and +gates=1 says
  // that they must be there
  function automatic void monitors_report();
    if (!gates_required) begin
      $display("clock gates and coded columns not monitored in this run");
      return;
    end
    if (unknown_gates != 0) fail($sformatf("%0d clock gates belong to no known unit, such as %s", unknown_gates, unknown_path));
    for (int unit = 0; unit < CODER + num_coders; unit++) begin
      if (gates[unit] == 0) fail($sformatf("no clock gate of the %s reported to the monitor", unit_name(unit)));
    end
    if (gate_reset_edges == 0) fail("no clk_core edge in a core reset was checked");

    // the column check binds to the RTL's coders, and the flat design of the mutation check has none
    if (column_checks == 0) begin
      $display("column checks: none bound, no coder of the RTL in this build");
    end else if (column_checks != num_coders) begin
      fail($sformatf("%0d column checks bound for %0d coders", column_checks, num_coders));
    end else begin
      $display("column checks: %0d coded columns, %0d with a significant right neighbour", columns_checked, right_neighbours_significant);
      if (column_errors != 0) fail($sformatf("%0d coded columns missed a significant right neighbour", column_errors));
    end
  endfunction

  // resets
  task automatic wait_core_phase(input real fraction);
    @(posedge clk_core);
    #(fraction * period_ns);
  endtask

  task automatic wait_ring_phase(input real fraction);
    @(posedge ring_clk);
    #(fraction * RING_PERIOD_NS);
  endtask

  function automatic real off_edge_fraction();
    case ($urandom_range(0, 3))
      0: return 0.15;
      1: return 0.3;
      2: return 0.65;
      default: return 0.85;
    endcase
  endfunction

  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_reset_events++;
    core_reset_time = $realtime;
    core_rollback();
  endfunction

  function automatic void release_core_reset();
    rst_n = 1'b1;
    core_release_time = $realtime;
  endfunction

  function automatic void assert_ring_reset();
    ring_word_t probe;
    budget_before_reset = ring_budget_model;
    ring_rst_n = 1'b0;
    ring_reset_events++;
    ring_reset_time = $realtime;
    ring_model_reset();
    if (!ring_presenting) begin
      probe.id = 0;
      probe.first = 1'b1;
      probe.data = {1'b0, RING_NODE, REG_BUDGET};
      ring_tx_queue.push_front({32'h0, 1'b0, 16'($urandom)});
      ring_tx_queue.push_front(probe);
      ring_gap = 0;
    end
  endfunction

  function automatic void release_ring_reset();
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    // the core may keep its old budget or take the reset value, so a group may open at once when both are 0xFFFF
    if (budget_before_reset != 16'hFFFF) budget_change_edge = ring_edge_count + RING_SYNC_EDGES;
    enable_change_edge = ring_edge_count + RING_SYNC_EDGES;
  endfunction

  // the reset is placed against the transfer that a marker write starts
  task automatic marker_write(output realtime accepted);
    logic [15:0] mask;
    mask = enable_wanted ^ 16'(1 << $urandom_range(1, num_coders - 1));
    if (mask == 0) mask = enable_mask();
    enable_wanted = mask;
    while (ring_enable_model != enable_wanted) @(negedge ring_clk);
    accepted = $realtime;
  endtask

  task automatic core_reset_cycle(input int index, input bit minimum, input bit hold_request);
    int first_incomplete;
    int group;
    bit need_freeze;
    realtime marker;
    int length;
    first_incomplete = total_blocks;
    for (int block = 0; block < total_blocks; block++) if (!block_complete(block)) begin
      first_incomplete = block;
      break;
    end
    need_freeze = 1'b0;
    group = first_incomplete < total_blocks ? group_of(first_incomplete) : total_groups;
    if (!hold_request) for (int g = group; g <= next_open_group() && g < total_groups; g++) if (group_budget(g) != ring_budget_model) need_freeze = 1'b1;
    if (need_freeze) begin
      freeze_outputs = 1'b1;
      repeat (2) @(posedge clk_core);
      first_incomplete = total_blocks;
      for (int block = 0; block < total_blocks; block++) if (!block_complete(block)) begin
        first_incomplete = block;
        break;
      end
      group = first_incomplete < total_blocks ? group_of(first_incomplete) : total_groups;
      if (group < total_groups) begin
        budget_override = group_budget(group);
        budget_override_active = 1'b1;
        while (ring_budget_model != budget_override || ring_edge_count < budget_change_edge + CROSSING_RING_CYCLES) @(negedge ring_clk);
      end
    end
    marker_write(marker);
    while ($realtime < marker + real'(index % 64) * period_ns) @(posedge clk_core);
    wait_core_phase(off_edge_fraction());
    assert_core_reset();
    freeze_outputs = 1'b0;
    budget_override_active = 1'b0;
    length = minimum ? CORE_RESET_MIN_CYCLES : $urandom_range(CORE_RESET_MIN_CYCLES, 60);
    #(real'(length) * period_ns);

    // in the held variant the budget of the first group sent again is written while the core is in reset
    if (hold_request && next_open_group() < total_groups) begin
      logic [15:0] value;
      bit ok;
      while (!budget_ok(next_open_group())) @(negedge ring_clk);
      ring_read(RING_NODE, REG_BUDGET, value, ok);
      if (verbose) $display("%0.3f ns: budget register reads %04h before the core reset ends", $realtime, value);
      wait_core_phase(off_edge_fraction());
    end
    release_core_reset();
    if (verbose) $display("%0.3f ns: core reset %0d of %0d cycles%s, %0.1f ns after a configuration write", $realtime, index, length, hold_request ? " (held for the budget)" : "", core_reset_time - marker);
  endtask

  task automatic ring_reset_cycle(input int index, input bit minimum);
    realtime marker;
    int length;
    marker_write(marker);
    ring_reset_pending = group_budget(next_open_group()) != 16'hFFFF;
    while (presenting_open && group_budget(next_open_group()) != 16'hFFFF) @(posedge clk_core);
    while ($realtime < marker + real'(index % 64) * period_ns) @(posedge clk_core);
    while (1) begin
      real into_ring;
      into_ring = $realtime - ring_phase_ns;
      into_ring = into_ring - RING_PERIOD_NS * $floor(into_ring / RING_PERIOD_NS);
      if (into_ring > 3.0 && into_ring < 22.0 || into_ring > 28.0 && into_ring < 47.0) break;
      #(1.7);
    end
    assert_ring_reset();
    length = minimum ? RING_RESET_MIN_CYCLES : $urandom_range(RING_RESET_MIN_CYCLES, 12);
    #(real'(length) * RING_PERIOD_NS);
    release_ring_reset();
    ring_reset_pending = 1'b0;
    if (verbose) $display("%0.3f ns: ring reset %0d of %0d ring cycles, %0.1f ns after a configuration write", $realtime, index, length, ring_reset_time - marker);
  endtask

  task automatic both_reset_cycle(input int index, input bit minimum, input bit hold_request);
    bit hold_core;
    realtime marker;
    realtime core_end;
    realtime ring_end;
    int core_length;
    int ring_length;
    marker_write(marker);
    while ($realtime < marker + real'(index % 64) * period_ns) @(posedge clk_core);
    wait_core_phase(off_edge_fraction());
    while (1) begin
      real into_ring;
      into_ring = $realtime - ring_phase_ns;
      into_ring = into_ring - RING_PERIOD_NS * $floor(into_ring / RING_PERIOD_NS);
      if (into_ring > 3.0 && into_ring < 22.0 || into_ring > 28.0 && into_ring < 47.0) break;
      @(posedge clk_core);
      #(off_edge_fraction() * period_ns);
    end
    assert_ring_reset();
    assert_core_reset();
    hold_core = hold_request && next_open_group() < total_groups && group_budget(next_open_group()) != 16'hFFFF;
    core_length = minimum ? CORE_RESET_MIN_CYCLES : $urandom_range(CORE_RESET_MIN_CYCLES, 60);
    ring_length = minimum ? RING_RESET_MIN_CYCLES : $urandom_range(RING_RESET_MIN_CYCLES, 10);
    core_end = $realtime + real'(core_length) * period_ns;
    ring_end = $realtime + real'(ring_length) * RING_PERIOD_NS;
    if (core_end < ring_end) begin
      #(core_end - $realtime);
      if (!hold_core) release_core_reset();
      #(ring_end - $realtime);
      release_ring_reset();
    end else begin
      #(ring_end - $realtime);
      release_ring_reset();
      #(core_end - $realtime);
      if (!hold_core) release_core_reset();
    end
    if (hold_core) begin
      logic [15:0] value;
      bit ok;
      while (!budget_ok(next_open_group())) @(negedge ring_clk);
      ring_read(RING_NODE, REG_BUDGET, value, ok);
      if (verbose) $display("%0.3f ns: budget register reads %04h before the core reset ends", $realtime, value);
      wait_core_phase(off_edge_fraction());
      release_core_reset();
    end
    if (verbose) $display("%0.3f ns: both resets %0d, core %0d cycles%s, ring %0d ring cycles, %0.1f ns after a configuration write", $realtime, index, core_length, hold_core ? " (held for the budget)" : "", ring_length, core_reset_time - marker);
  endtask

  // TRUNCATED is read once a group has finished and again after a reset of one side, while no later group opens
  function automatic bit blocks_complete(input int last);
    for (int block = 0; block <= last; block++) if (!block_complete(block)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic truncated_read(input bit truncated, input bit finished, input string when);
    logic [15:0] value;
    bit ok;
    ring_read(RING_NODE, REG_STATUS, value, ok);
    if (!ok) fail($sformatf("STATUS read %s did not return", when));
    else if (value[2:1] != {truncated, finished}) fail($sformatf("STATUS read %04h %s, expected TRUNCATED %0d and bit 1 %0d", value, when, truncated, finished));
    directed_status_reads++;
  endtask

  task automatic truncated_reset_check(input bit ring_side);
    int group;
    bit expected;
    logic [15:0] value;
    bit ok;
    group = 0;
    for (int g = case_groups - 1; g >= 0; g--) if (group_truncated(g)) group = g;
    if (source_block > group_last(group) + 1 || (source_block == group_last(group) + 1 && (source_beat != 0 || source_presenting))) begin
      fail($sformatf("the source had passed group %0d before the reset check of TRUNCATED", group));
      return;
    end
    source_stop_group = group + 1;
    while (!blocks_complete(group_last(group))) @(posedge clk_core);
    while ($realtime < group_done_time[group] + (STATUS_RING_CYCLES + 2) * RING_PERIOD_NS) @(negedge ring_clk);
    expected = REVISION != 0 && group_truncated(group);
    truncated_read(expected, 1'b1, $sformatf("once group %0d had finished", group));
    if (ring_side) begin
      ring_reset_cycle(0, 1'b1);
      ring_read(RING_NODE, REG_STATUS, value, ok);
      while ($realtime < ring_release_time + (STATUS_RING_CYCLES + 4) * RING_PERIOD_NS) @(negedge ring_clk);
      truncated_read(expected, 1'b1, $sformatf("after a ring reset that followed group %0d", group));
    end else begin
      wait_core_phase(off_edge_fraction());
      assert_core_reset();
      #(real'(CORE_RESET_MIN_CYCLES) * period_ns);
      wait_core_phase(off_edge_fraction());
      release_core_reset();
      while ($realtime < core_release_time + (STATUS_RING_CYCLES + 4) * RING_PERIOD_NS) @(negedge ring_clk);
      truncated_read(1'b0, 1'b0, $sformatf("after a core reset that followed group %0d", group));
    end
    source_stop_group = MAX_VIRTUAL_GROUPS;
    $display("%0.3f ns: TRUNCATED of group %0d read before and after a %s reset", $realtime, group, ring_side ? "ring" : "core");
  endtask

  // core resets while every coder sends words
  localparam int BUSY_RESETS = 96;
  localparam int BUSY_WAIT_CYCLES = 30000;
  int busy_resets = 0;
  int busy_resets_shown = 0;

  // every coder is idle after a core reset, and the loader takes the lowest idle one, so the first num_coders
  // blocks go to distinct coders unless one of them finishes before the last is taken
  function automatic bit coders_shown(input int first);
    if (first + num_coders > total_blocks) return 1'b0;
    for (int block = first; block < first + num_coders; block++) begin
      if (!block_started[block] || block_position[block] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // each reset comes one cycle later than the one before, counted from the first tier-2 word of the last coder to
  // get a block. A stale word kept through a reset would go out ahead of its coder's next words, so the next
  // reset waits until every coder has sent a word.
  task automatic busy_reset_phase();
    int first;
    longint deadline;
    bit taken [];
    enable_wanted = enable_mask();
    while (ring_enable_model != enable_mask() || ring_edge_count < enable_change_edge + CROSSING_RING_CYCLES) @(posedge clk_core);
    for (int step = 0; step <= BUSY_RESETS; step++) begin
      if (step > 0) repeat (step - 1) @(posedge clk_core);
      wait_core_phase(off_edge_fraction());
      assert_core_reset();
      budget_override_active = 1'b0;
      first = source_block;
      #(real'(CORE_RESET_MIN_CYCLES) * period_ns);
      wait_core_phase(off_edge_fraction());
      release_core_reset();
      busy_resets++;

      taken = new[num_coders];
      deadline = core_edge_count + BUSY_WAIT_CYCLES;
      while (!coders_shown(first) && core_edge_count < deadline) begin
        @(posedge clk_core);
        for (int k = 0; k < num_coders && first + k < total_blocks; k++) begin
          if (block_started[first + k] && !taken[k]) begin
            taken[k] = 1'b1;
            for (int earlier = 0; earlier < k; earlier++) begin
              if (block_t2_done[first + earlier]) fail($sformatf("busy reset %0d: block %0d was taken after block %0d had finished, so a coder may have had no block", step, first + k, first + earlier));
            end

            // the first group's budget is written back once every coder has a block, so that the group can
            // start at once after the next reset
            if (k == num_coders - 1 && step < BUSY_RESETS) begin
              budget_override = group_budget(group_of(first));
              budget_override_active = 1'b1;
            end
          end
        end
      end
      if (!coders_shown(first)) begin
        fail($sformatf("busy reset %0d: blocks %0d to %0d sent no tier-2 word within %0d cycles", step, first, first + num_coders - 1, BUSY_WAIT_CYCLES));
        budget_override_active = 1'b0;
        return;
      end
      busy_resets_shown++;
    end
    $display("%0d core resets while every coder sent words, one to start and then at 0 to %0d cycles after a tier-2 word, %0d of them followed by a tier-2 word of every coder", busy_resets, BUSY_RESETS - 1, busy_resets_shown);
  endtask

  initial begin : reset_controller
    while (!run_started) #(10.0);
    if (!(test_is("reset_core") || test_is("reset_ring") || test_is("reset_both") || test_is("ring"))) begin
      resets_finished = 1'b1;
    end else begin
      int count;
      count = test_is("ring") ? 3 : reset_count;
      while (!(sequencer_ready && first_beat_time >= 0.0)) @(posedge clk_core);
      if (test_is("reset_core")) begin
        truncated_reset_check(1'b0);
        busy_reset_phase();
      end
      if (test_is("reset_ring") || test_is("ring")) truncated_reset_check(1'b1);
      repeat ($urandom_range(100, 2000)) @(posedge clk_core);
      for (int index = 0; index < count; index++) begin
        bit minimum;
        minimum = (index % 2 == 0);
        if (test_is("reset_core")) core_reset_cycle(index, minimum, index % 4 == 3 && held_resets);
        else if (test_is("reset_ring") || test_is("ring")) ring_reset_cycle(index, minimum);
        else both_reset_cycle(index, minimum, index % 4 == 3 && held_resets);
        resets_done++;
        case ($urandom_range(0, 5))
          0: repeat ($urandom_range(3000, 12000)) @(posedge clk_core);
          1: repeat ($urandom_range(20, 200)) @(posedge clk_core);
          default: repeat ($urandom_range(300, 2500)) @(posedge clk_core);
        endcase
      end
      resets_finished = 1'b1;
      $display("%0d resets done", resets_done);
    end
  end

  // ring sequencer
  int budget_phase [MAX_VIRTUAL_GROUPS];
  int phase_writes [5];
  bit budgets_quiet_checked [MAX_VIRTUAL_GROUPS];

  function automatic bit budget_phase_reached(input int group);
    int previous;
    if (!test_is("budgets") || group == 0) return 1'b1;
    previous = group - 1;
    if (previous < group_base) return 1'b1;
    case (budget_phase[group])
      0: return 1'b1;
      1: return group_loaded[previous];
      2: begin
        if (!group_loaded[previous]) return 1'b0;
        for (int block = group_first(previous); block <= group_last(previous); block++) if (!block_t2_done[block]) return 1'b0;
        return 1'b1;
      end
      3: return group_record_started[previous];
      default: return group_done[previous] && budgets_quiet_checked[previous];
    endcase
  endfunction

  function automatic int current_phase();
    for (int g = group_base; g < total_groups; g++) begin
      if (!group_done[g] && block_started[group_first(g)]) begin
        if (!group_loaded[g]) return 0;
        if (!group_record_started[g]) begin
          for (int block = group_first(g); block <= group_last(g); block++) if (!block_t2_done[block]) return 1;
          return 2;
        end
        return 3;
      end
    end
    return 4;
  endfunction

  // hull bank reuse
  localparam int BANK_WAIT_CYCLES = 256;
  localparam int BANK_STALL_LIMIT = 30000;
  int bank_stall_group = -1;
  bit bank_stall_active = 1'b0;
  longint bank_stall_start = 0;
  longint bank_wait_edge = -1;
  int bank_stalls = 0;
  int bank_waits = 0;

  function automatic bit group_t2_done(input int group);
    for (int block = group_first(group); block <= group_last(group); block++) if (!block_t2_done[block]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit first_beat_waiting(input int group);
    return source_presenting && source_beat == 0 && source_block == group_first(group);
  endfunction

  // hold the last record word of group g until group g + 1 has left the coders and the first beat of group g + 2,
  // which needs the hull bank of group g, has waited BANK_WAIT_CYCLES. A group g + 1 in phase 4, or g + 2 in
  // phase 3 or 4, gets its budget only after the records of group g, so those groups are skipped.
  function automatic bit bank_stall_hold();
    int group;
    if (!bank_stall_active && tr_valid && record_index < 2 * total_blocks && record_index % 2 == 1) begin
      group = group_of(record_index / 2);
      if (record_index / 2 == group_last(group) && bank_stall_group != group && group + 2 < total_groups && budget_phase[group + 1] < 4 && budget_phase[group + 2] < 3) begin
        bank_stall_group = group;
        bank_stall_active = 1'b1;
        bank_stall_start = core_edge_count;
        bank_wait_edge = -1;
        bank_stalls++;
      end
    end
    if (!bank_stall_active) return 1'b0;

    group = bank_stall_group;
    if (bank_wait_edge < 0 && group_t2_done(group + 1) && first_beat_waiting(group + 2)) bank_wait_edge = core_edge_count;
    if (bank_wait_edge >= 0 && core_edge_count >= bank_wait_edge + BANK_WAIT_CYCLES) begin
      if (first_beat_waiting(group + 2)) bank_waits++;
      bank_stall_active = 1'b0;
    end else if (core_edge_count >= bank_stall_start + BANK_STALL_LIMIT) begin
      bank_stall_active = 1'b0;
    end
    if (verbose && !bank_stall_active) $display("%0.3f ns: last record of group %0d held for %0d cycles", $realtime, group - group_base, core_edge_count - bank_stall_start);
    return bank_stall_active;
  endfunction

  task automatic status_read_all();
    logic [7:0] addresses [4];
    addresses = '{REG_STATUS, REG_GROUP, REG_GROUP_BUDGET, REG_GROUP_TOTAL};
    foreach (addresses[i]) begin
      logic [15:0] value;
      bit ok;
      ring_read(RING_NODE, addresses[i], value, ok);
    end
  endtask

  task automatic ring_extras();
    logic [15:0] value;
    bit ok;
    int choice;
    if (test_is("budgets")) begin
      int group;
      group = next_open_group();
      if (group < total_groups && !presenting_open && !budget_phase_reached(group) && $urandom_range(0, 3) == 0) begin
        logic [15:0] garbage;
        garbage = 16'($urandom);
        if (garbage == group_budget(group)) garbage = ~garbage;
        budget_changing = 1'b1;
        ring_write(RING_NODE, REG_BUDGET, garbage);
        budget_changing = 1'b0;
        phase_writes[current_phase()]++;
      end
      if ($urandom_range(0, 7) == 0) begin
        enable_wanted = 16'($urandom_range(1, (1 << num_coders) - 1));
        phase_writes[current_phase()]++;
      end
      for (int g = group_base; g < total_groups; g++) begin
        if (group_done[g] && !budgets_quiet_checked[g] && budget_phase[g + 1 < total_groups ? g + 1 : g] == 4) begin
          while ($realtime < group_done_time[g] + (STATUS_RING_CYCLES + 2) * RING_PERIOD_NS) @(negedge ring_clk);
          status_read_all();
          budgets_quiet_checked[g] = 1'b1;
        end else if (group_done[g] && !budgets_quiet_checked[g]) begin
          budgets_quiet_checked[g] = 1'b1;
        end
      end
    end
    if (test_is("ring")) begin
      choice = $urandom_range(0, 11);
      case (choice)
        0: ring_write(7'($urandom_range(2, 127)), 8'($urandom), 16'($urandom));
        1: ring_write(7'h00, 8'($urandom_range(1, 2)), 16'($urandom));
        2: begin
          int id;
          ring_send({1'b0, 7'($urandom_range(2, 127)), 8'($urandom)}, 16'($urandom), id);
          ring_wait_accepted(id);
        end
        3: begin
          ring_word_t word;
          message_count++;
          word.id = 32'(message_count);
          word.first = 1'b1;
          word.data = {1'b1, RING_NODE, REG_BUDGET};
          ring_tx_queue.push_back(word);
          ring_write(RING_NODE, REG_STATUS, 16'hFFFF);
        end
        4: begin
          ring_word_t word;
          message_count++;
          word.id = 32'(message_count);
          word.first = 1'b0;
          word.data = 16'($urandom);
          ring_tx_queue.push_back(word);
          ring_read(RING_NODE, REG_ENABLE, value, ok);
        end
        5: ring_write(RING_NODE, 8'($urandom_range(0, 255)) | 8'h03, 16'($urandom));
        6: ring_write(RING_NODE, REG_ID, 16'($urandom));
        7: ring_read(RING_NODE, 8'($urandom_range(7, 255)), value, ok);
        8: begin
          ring_write(RING_NODE, REG_ENABLE, 16'hFFFF);
          ring_read(RING_NODE, REG_ENABLE, value, ok);
        end
        9: begin
          repeat ($urandom_range(4, 12)) begin
            int id;
            ring_send({1'b0, 7'($urandom_range(2, 127)), 8'($urandom)}, 16'($urandom), id);
          end
        end
        default: ring_read(RING_NODE, 8'($urandom_range(0, 6)), value, ok);
      endcase
    end else if ($urandom_range(0, 9) == 0 && !test_is("workload") && !test_is("planes13")) begin
      ring_read(RING_NODE, 8'($urandom_range(3, 6)), value, ok);
    end else if ($urandom_range(0, 29) == 0) begin
      ring_read(RING_NODE, 8'($urandom_range(0, 6)), value, ok);
    end else if ($urandom_range(0, 29) == 0 && !test_is("workload") && !test_is("planes13")) begin
      ring_write(7'($urandom_range(2, 127)), 8'($urandom), 16'($urandom));
    end
  endtask

  // in the budgets test STATUS is also read back to back while a group waits for its records, because TRUNCATED
  // must keep the value of the last finished group until the searched group's status is set
  function automatic bit group_in_search();
    for (int g = group_base; g < total_groups; g++) if (group_loaded[g] && !group_record_started[g] && !group_done[g]) return 1'b1;
    return 1'b0;
  endfunction

  initial begin : search_poller
    logic [15:0] value;
    bit ok;
    while (!run_started) #(10.0);
    if (test_is("budgets")) begin
      while (!sequencer_ready) @(posedge ring_clk);
      while (!run_finished) begin
        if (ring_rst_n && group_in_search()) ring_read(RING_NODE, REG_STATUS, value, ok);
        else ring_cycles(1);
      end
    end
  end

  initial begin : ring_sequencer
    logic [15:0] value;
    bit ok;
    while (!run_started) #(10.0);
    while (!ring_rst_n) @(posedge ring_clk);
    ring_cycles(3);

    // identity and reset values
    ring_read(RING_NODE, REG_ID, value, ok);
    if (!ok) fail("ID read did not return");
    num_coders = int'(value[3:0]);
    id_known = 1'b1;
    $display("ID %04h: %0d coders", value, num_coders);
    ring_enable_model = enable_mask();
    enable_wanted = enable_mask();
    ring_read(RING_NODE, REG_ENABLE, value, ok);
    ring_read(RING_NODE, REG_BUDGET, value, ok);
    ring_read(RING_NODE, 8'h07, value, ok);
    ring_cycles(STATUS_RING_CYCLES + 4);
    status_read_all();
    sequencer_ready = 1'b1;

    forever begin
      int group;
      logic [15:0] wanted;
      group = next_open_group();
      wanted = group < total_groups ? group_budget(group) : ring_budget_model;
      if (budget_override_active) wanted = budget_override;
      if (ring_rst_n && ring_budget_model != wanted && (budget_override_active || (!presenting_open && budget_phase_reached(group)))) begin
        budget_changing = !budget_override_active;
        ring_write(RING_NODE, REG_BUDGET, wanted);
        budget_changing = 1'b0;
        if (test_is("budgets") && !budget_override_active) phase_writes[current_phase()]++;
      end else if (ring_rst_n && ring_enable_model != enable_wanted) begin
        ring_write(RING_NODE, REG_ENABLE, enable_wanted);
      end else if (ring_rst_n && enable_test_state != 0) begin
        enable_test_step();
      end else if (ring_rst_n && !resets_active() && !ring_quiet) begin
        ring_extras();
        ring_cycles($urandom_range(1, 8));
      end else begin
        ring_cycles(1);
      end
    end
  end

  function automatic bit resets_active();
    return ring_reset_pending;
  endfunction

  // every coder disabled for a while (budgets test)

  task automatic enable_test_step();
    case (enable_test_state)
      1: begin
        enable_wanted = 16'h0000;
        ring_write(RING_NODE, REG_ENABLE, 16'h0000);
        enable_zero_since = enable_change_edge;
        enable_test_edge = ring_edge_count;
        enable_test_state = 2;
      end
      2: begin
        if ((ring_edge_count >= enable_test_edge + 120 && enable_zero_attempts >= 100) || ring_edge_count >= enable_test_edge + 3000) begin
          enable_zero_since = -1;
          enable_wanted = enable_mask();
          enable_test_state = 0;
        end else begin
          ring_cycles(1);
        end
      end
      default: enable_test_state = 0;
    endcase
  endtask

  always @(posedge clk_core) begin
    if (enable_zero_since >= 0 && ring_edge_count >= enable_zero_since + CROSSING_RING_CYCLES && wv_valid && wv_first) enable_zero_attempts++;
  end

  // every coder disabled by a write that meets a first beat (enables test)
  localparam int ENABLE_OFFSETS = 141;
  localparam int ENABLE_HOLD_RING_CYCLES = 60;
  localparam int ENABLE_STEP_CYCLES = 20000;
  bit sweep_finished = 1'b0;
  int sweep_step = -1;
  int sweep_offset = 0;
  int sweep_taken_early = 0;
  int sweep_kept_out = 0;

  function automatic string sweep_context();
    if (sweep_step < 0) return "";
    return $sformatf(" (step %0d, first beat offered %0d cycles after the ENABLE write of 0)", sweep_step, sweep_offset);
  endfunction

  function automatic bit blocks_finished(input int count);
    return first_open_t2 >= count && record_index >= 2 * count;
  endfunction

  // the case's blocks are offered back to back from a chosen cycle after the write, while the source holds
  // wv_valid high; a first beat taken then must bring its whole block, and none may be taken once the write
  // has crossed
  task automatic enable_sweep_step(input int step);
    int first;
    int last;
    longint deadline;
    first = step * case_blocks;
    last = first + case_blocks - 1;
    while (!blocks_finished(first)) @(posedge clk_core);
    enable_wanted = enable_mask();
    while (ring_enable_model != enable_mask() || ring_edge_count < enable_change_edge + CROSSING_RING_CYCLES) @(posedge clk_core);

    sweep_step = step;
    sweep_offset = step % ENABLE_OFFSETS;
    enable_wanted = 16'h0000;
    while (ring_enable_model != 16'h0000) @(posedge clk_core);
    enable_zero_since = enable_change_edge;
    source_next_edge = enable_change_core_edge + sweep_offset;
    source_stop_group = (step + 1) * case_groups;
    while (ring_edge_count < enable_zero_since + CROSSING_RING_CYCLES + ENABLE_HOLD_RING_CYCLES) @(posedge clk_core);
    if (block_started[first]) sweep_taken_early++;
    if (!block_started[last]) sweep_kept_out++;
    if (verbose) $display("%0.3f ns: step %0d, offset %0d: %0d of %0d blocks taken while ENABLE was 0", $realtime, step, sweep_offset, source_block - first, case_blocks);

    enable_zero_since = -1;
    enable_wanted = enable_mask();
    deadline = core_edge_count + ENABLE_STEP_CYCLES;
    while (!blocks_finished(last + 1) && core_edge_count < deadline) @(posedge clk_core);
    if (!blocks_finished(last + 1)) begin
      fail($sformatf("blocks %0d to %0d not finished %0d cycles after ENABLE was written back%s: source at block %0d beat %0d, tier-2 waiting on block %0d, records at word %0d", first, last, ENABLE_STEP_CYCLES, sweep_context(), source_block, source_beat, first_open_t2, record_index));
    end
  endtask

  initial begin : enable_sweep
    while (!run_started) #(10.0);
    if (!test_is("enables")) begin
      sweep_finished = 1'b1;
    end else begin
      while (!sequencer_ready) @(posedge clk_core);
      for (int step = 0; step < repeat_count; step++) enable_sweep_step(step);
      sweep_step = -1;
      sweep_finished = 1'b1;
      $display("ENABLE written to 0 before %0d steps: first block taken before the write crossed in %0d, last block kept out until ENABLE returned in %0d", repeat_count, sweep_taken_early, sweep_kept_out);
      if (sweep_taken_early == 0 || sweep_kept_out == 0) fail("the sweep did not reach both a block taken and a block kept out while ENABLE was 0");
    end
  end

  // watchdog and time limit
  int idle_limit;
  int held_resets;
  int stall_cycles;

  initial begin : watchdog
    while (!run_started) #(10.0);
    forever begin
      @(posedge clk_core);
      if (core_idle_cycles > idle_limit) begin
        fail($sformatf("no beat or output word for %0d cycles: source block %0d beat %0d (wv_valid=%b wv_ready=%b), tier-2 waiting on block %0d, records at word %0d of %0d, budget register %04h, group %0d wants %04h",
          core_idle_cycles, source_block, source_beat, wv_valid, wv_ready, first_open_t2, record_index, 2 * total_blocks, ring_budget_model,
          next_open_group(), next_open_group() < total_groups ? group_budget(next_open_group()) : 16'h0));
        $display("BENCH FAIL watchdog");
        $finish;
      end
      if ($realtime > limit_us * 1000.0) begin
        fail($sformatf("run exceeded its limit of %0.1f us: %0d of %0d blocks loaded, %0d of %0d record words", limit_us, source_block, total_blocks, record_index, 2 * total_blocks));
        $display("BENCH FAIL time limit");
        $finish;
      end
    end
  end

  // figures
  task automatic print_figures();
    realtime window;
    real decisions;
    real cycles;
    decisions = real'(case_decisions) * real'(repeat_count);
    window = last_t2_time - first_load_end_time;
    cycles = window / period_ns;
    if (cycles <= 0.0) begin
      fail("no tier-2 word after the first block was loaded, no figure");
      return;
    end
    // the window runs from the end of the first load to the last tier-2 word, so it is longer than the coders' busy
    // time and the figure is a lower bound of the decisions per cycle and coder
    if (test_is("workload")) begin
      $display("FIGURE mq_decisions_per_cycle %0.4f", decisions / real'(num_coders) / cycles);
      $display("FIGURE workload_samples_per_us %0.3f", real'(total_blocks) * 1024.0 * 1000.0 / (last_output_time - first_beat_time));
      $display("FIGURE cycles %0d", longint'((last_output_time - first_beat_time) / period_ns));
      $display("FIGURE workload_start_ns %0.1f", first_beat_time);
      $display("FIGURE workload_end_ns %0.1f", last_output_time);
    end
    if (test_is("paced")) begin
      $display("FIGURE paced_samples_per_us %0.3f", real'(total_blocks) * 1024.0 * 1000.0 / (last_output_time - first_beat_time));
      $display("FIGURE paced_mq_decisions_per_cycle %0.4f", decisions / real'(num_coders) / cycles);
    end
    if (test_is("planes13")) begin
      $display("FIGURE planes13_mq_decisions_per_cycle %0.4f", decisions / real'(num_coders) / cycles);
      $display("FIGURE planes13_samples_per_us %0.3f", real'(total_blocks) * 1024.0 * 1000.0 / (last_output_time - first_beat_time));
    end
  endtask

  // resets in scan mode, where the internal resets follow the pins without their synchronizers
  function automatic string reset_values();
    string problem;
    problem = "";
    if (wv_ready !== 1'b0 || t2_valid !== 1'b0 || t2_last !== 1'b0 || tr_valid !== 1'b0 || tr_last !== 1'b0) begin
      problem = $sformatf("wv_ready=%b t2_valid=%b t2_last=%b tr_valid=%b tr_last=%b", wv_ready, t2_valid, t2_last, tr_valid, tr_last);
    end
    if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0 || ring_out_first !== 1'b0) begin
      problem = {problem, $sformatf(" ring_in_ready=%b ring_out_valid=%b ring_out_first=%b", ring_in_ready, ring_out_valid, ring_out_first)};
    end
    return problem;
  endfunction

  task automatic scan_mode_reset();
    string problem;
    realtime release_time;
    bit ready_seen;
    scan_mode = 1'b1;
    repeat (RING_RESET_MIN_CYCLES + 2) begin
      @(posedge ring_clk);
      problem = reset_values();
      if (problem != "") fail({"in scan mode during both resets: ", problem});
    end

    // both released in scan mode, with no traffic offered; the ring's internal reset follows its pin, so the
    // node is ready at the first ring_clk edge instead of the third
    wait_ring_phase(0.3);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #(0.1 * RING_PERIOD_NS);
    if (ring_in_ready !== 1'b1) fail($sformatf("in scan mode ring_in_ready=%b after the first ring_clk edge that followed the release of ring_rst_n, expected 1", ring_in_ready));
    wait_core_phase(0.3);
    rst_n = 1'b1;
    release_time = $realtime;
    ready_seen = 1'b0;
    while ($realtime < release_time + CROSSING_RING_CYCLES * RING_PERIOD_NS + 4.0 * period_ns && !ready_seen) begin
      @(posedge clk_core);
      if (t2_valid !== 1'b0 || tr_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail($sformatf("in scan mode after the release with no traffic: t2_valid=%b tr_valid=%b ring_out_valid=%b", t2_valid, tr_valid, ring_out_valid));
      end
      ready_seen = wv_ready === 1'b1;
    end
    if (!ready_seen) fail("in scan mode wv_ready did not rise within the crossing bound after both resets ended");

    // asserted between clock edges, the outputs take their reset values at once
    wait_core_phase(0.4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(0.1 * period_ns);
    problem = reset_values();
    if (problem != "") fail({"in scan mode just after both resets were asserted, before a clock edge: ", problem});
    repeat (CORE_RESET_MIN_CYCLES) @(posedge clk_core);
    wait_core_phase(0.5);
    scan_mode = 1'b0;
    $display("%0.3f ns: resets in scan mode checked", $realtime);
  endtask

  // main
  function automatic string default_case(input string test);
    case (test)
      "reset_core": return "budgets";
      "reset_ring", "reset_both": return "reset";
      "ring": return "special";
      default: return test;
    endcase
  endfunction

  function automatic int default_repeat(input string test);
    case (test)
      "workload": return 6;
      "budgets", "reset_core": return 3;
      "reset_ring", "reset_both": return 4;
      "backpressure", "hazards", "planes13": return 2;
      "paced": return 3;
      "enables": return ENABLE_OFFSETS;
      default: return 1;
    endcase
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
    if (!$value$plusargs("cases_dir=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("repeat=%d", repeat_count)) repeat_count = default_repeat(test_name);
    if (!$value$plusargs("resets=%d", reset_count)) reset_count = 48;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = test_is("reset_core") ? 6000.0 : 4000.0;
    if (!$value$plusargs("idle_limit=%d", idle_limit)) idle_limit = 60000;
    if (!$value$plusargs("held_resets=%d", held_resets)) held_resets = 1;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) stall_cycles = 20000;
    void'($value$plusargs("gates=%d", gates_required));
    if (!(test_is("workload") || test_is("backpressure") || test_is("reset_core") || test_is("reset_ring") || test_is("reset_both") ||
          test_is("budgets") || test_is("special") || test_is("paced") || test_is("planes13") || test_is("hazards") || test_is("ring") || test_is("directed") ||
          test_is("enables"))) begin
      fail($sformatf("unknown test %s", test_name));
    end
    $display("test %s, seed %0d, clk_core %0.3f ns, ring_clk %0.1f ns from %0.2f ns", test_name, seed, period_ns, RING_PERIOD_NS, ring_phase_ns);
    load_case();
    for (int g = 0; g < MAX_VIRTUAL_GROUPS; g++) begin
      budget_phase[g] = g % 5;
      budgets_quiet_checked[g] = 1'b0;
    end
    for (int block = 0; block < total_blocks; block++) block_t2_done[block] = (length_of(block) == 0);
    foreach (phase_writes[i]) phase_writes[i] = 0;
    ring_enable_model = 16'h000F;
    if (test_is("enables")) source_stop_group = 0;

    // both resets from time zero
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (test_is("special") || test_is("ring")) scan_mode_reset();
    run_started = 1'b1;
    repeat (6) @(posedge ring_clk);
    #(0.3 * RING_PERIOD_NS);
    release_ring_reset();
    repeat (4) @(posedge clk_core);
    #(0.3 * period_ns);
    release_core_reset();

    if (test_is("budgets")) begin
      while (!sequencer_ready) @(posedge ring_clk);
      while (!(source_block >= 2 || all_done())) @(posedge clk_core);
      enable_test_state = 1;
    end

    while (!(all_done() && resets_finished && sweep_finished)) @(posedge clk_core);
    repeat (400) @(posedge clk_core);
    if (!all_done()) fail("outputs changed after completion");

    // final status read
    begin
      logic [15:0] value;
      bit ok;
      while ($realtime < last_output_time + (STATUS_RING_CYCLES + 4) * RING_PERIOD_NS ||
             $realtime < core_release_time + (STATUS_RING_CYCLES + 12) * RING_PERIOD_NS ||
             $realtime < ring_release_time + (STATUS_RING_CYCLES + 12) * RING_PERIOD_NS) @(posedge ring_clk);
      foreach (final_addresses[i]) begin
        ring_read(RING_NODE, final_addresses[i], value, ok);
        if (!ok) fail("final status read did not return");
        begin
          string problem;
          problem = check_status(final_addresses[i], value, $realtime, $realtime, 1'b1);
          if (problem != "") fail(problem);
        end
      end
      while (ring_expect_queue.size() != 0 || ring_tx_queue.size() != 0 || ring_presenting) @(posedge ring_clk);
      ring_cycles(4);
    end
    if (gates_required) quiet_check();
    monitors_report();

    if (test_is("budgets")) begin
      $display("budget and enable writes by phase of the oldest group: loading %0d, coding %0d, search %0d, records %0d, idle %0d", phase_writes[0], phase_writes[1], phase_writes[2], phase_writes[3], phase_writes[4]);
      $display("first beats offered while every coder was disabled: %0d", enable_zero_attempts);
      if (phase_writes[0] == 0 || phase_writes[1] == 0 || phase_writes[3] == 0) fail("budget writes did not reach every phase of a group");
      if (enable_zero_attempts == 0) fail("no first beat was offered while every coder was disabled");
      $display("first beats that waited for a hull bank behind a held last record: %0d of %0d holds", bank_waits, bank_stalls);
      if (bank_waits == 0) fail("no first beat waited for the hull bank of a group whose last record was held");
    end
    if (test_is("ring") && (broken_messages == 0 || foreign_messages == 0)) fail("ring test sent no broken or foreign message");
    $display("revision A%0d: STATUS reads with one possible TRUNCATED, %0d at 1 and %0d at 0, %0d of them directed", REVISION, truncated_ones, truncated_zeros, directed_status_reads);
    if (test_is("budgets") || test_is("reset_core") || test_is("reset_ring") || test_is("ring")) begin
      if (truncated_zeros == 0) fail("no STATUS read could only give TRUNCATED 0");
      if (REVISION != 0 && !test_is("reset_ring") && truncated_ones == 0) fail("no STATUS read could only give TRUNCATED 1");
    end
    if (test_is("backpressure")) begin
      // the coders alone give far fewer words in 600 cycles than a full merge fifo drains
      $display("tier-2 words in the first 600 cycles after the stall: %0d", burst_after_stall);
      if (burst_after_stall < 300) fail("the stall did not fill the merge FIFO");
    end
    if (test_is("reset_core") && busy_resets_shown != BUSY_RESETS + 1) fail($sformatf("%0d of %0d busy core resets were followed by a tier-2 word of every coder", busy_resets_shown, BUSY_RESETS + 1));
    if (resets_done > 0) begin
      $display("accesses in the first cycle after a reset: %0d core, %0d ring, of %0d resets", core_accesses_after_reset, ring_accesses_after_reset, resets_done);
      if ((test_is("reset_core") || test_is("reset_both")) && core_accesses_after_reset < resets_done / 2) fail("too few beats offered in the first cycle after a core reset");
      if ((test_is("reset_ring") || test_is("reset_both") || test_is("ring")) && ring_accesses_after_reset < resets_done / 2) fail("too few ring words offered in the first cycle after a ring reset");
    end
    $display("%0d beats, %0d tier-2 words, %0d record words, %0d ring words out, %0d status reads (%0d exact, %0d skipped next to a reset), %0d broken and %0d foreign messages",
      beat_count, t2_word_count, record_index, ring_words_out, status_checks, status_exact, status_skipped, broken_messages, foreign_messages);
    print_figures();
    run_finished = 1'b1;
    if (error_count != 0) begin
      $display("BENCH FAIL %0d error(s)", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
