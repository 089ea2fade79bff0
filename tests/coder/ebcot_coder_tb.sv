`timescale 1ns/1ps

module ebcot_coder_tb;

  localparam int CREDITS = 8;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int MAX_CASES = 4;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_BYTES = 1 << 16;
  localparam int WATCHDOG_CYCLES = 3_000_000;
  localparam int HANG_CYCLES = 20_000;
  localparam int FALLBACK_CYCLES = 3_000;
  localparam int TAIL_CYCLES = 300;
  localparam int MAX_MESSAGES = 12;

  localparam int PHASE_OPEN = 0;
  localparam int PHASE_CLOSING = 1;
  localparam int PHASE_STOPPED_FIRST = 2;
  localparam int PHASE_STOPPED_LATER = 3;
  localparam int PHASE_REOPENED = 4;
  localparam int PHASES = 5;

  localparam int HULL_DELAY = 0;
  localparam int HULL_STOP = 1;
  localparam int HULL_REOPEN = 2;
  localparam int HULL_RANDOM = 3;
  localparam int HULL_CLOSING = 4;

  localparam int MERGE_PROMPT = 0;
  localparam int MERGE_STOP = 1;
  localparam int MERGE_PAIR = 2;
  localparam int MERGE_SPARSE = 3;
  localparam int MERGE_RANDOM = 4;
  localparam int MERGE_CLOSING = 5;
  localparam int MERGE_MODES = 6;
  localparam int MERGE_WINDOW = 700;

  // clock and ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        idle;
  logic        load_valid = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [63:0] load_data = '0;
  logic        start_valid = 1'b0;
  logic [15:0] start_tag = '0;
  logic [1:0]  start_band = '0;
  logic [15:0] start_weight = '0;
  logic [3:0]  start_msb = '0;
  logic        start_zero = 1'b0;
  logic        start_bank = 1'b0;
  logic [2:0]  start_slot = '0;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic        rec_bank;
  logic [8:0]  rec_addr;
  logic [31:0] rec_data;
  logic        word_valid;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_last;
  logic [15:0] word_tag;
  logic        credit_return = 1'b0;

  always #5 clk = !clk;

  ebcot_coder #(
    .CREDITS(CREDITS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .idle          (idle),
    .load_valid    (load_valid),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .start_valid   (start_valid),
    .start_tag     (start_tag),
    .start_band    (start_band),
    .start_weight  (start_weight),
    .start_msb     (start_msb),
    .start_zero    (start_zero),
    .start_bank    (start_bank),
    .start_slot    (start_slot),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_bank      (rec_bank),
    .rec_addr      (rec_addr),
    .rec_data      (rec_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_last     (word_last),
    .word_tag      (word_tag),
    .credit_return (credit_return)
  );

  // code-blocks of the cases, in load order
  logic [63:0] coefficients [MAX_BLOCKS * 256];
  logic [63:0] sideband [MAX_BLOCKS];
  logic [15:0] codeword_length [MAX_BLOCKS];
  logic [7:0]  codeword [MAX_BYTES];
  int          codeword_start [MAX_BLOCKS];
  logic [3:0]  block_msb [MAX_BLOCKS];
  logic        block_zero [MAX_BLOCKS];
  int          block_passes [MAX_BLOCKS];
  int          blocks = 0;
  int          total_bytes = 0;

  logic [31:0] info_file [4];
  logic [63:0] coeff_file [MAX_BLOCKS * 256];
  logic [63:0] side_file [MAX_BLOCKS];
  logic [15:0] length_file [MAX_BLOCKS];
  logic [7:0]  byte_file [MAX_BYTES];

  // what each run saw
  logic [41:0] records [$];
  logic [51:0] words [$];
  logic [41:0] reference_records [$];
  logic [51:0] reference_words [$];

  int errors = 0;
  string first_error = "";
  int cycle = 0;
  int last_progress = 0;
  bit active = 1'b0;
  bit stressed = 1'b0;
  string run_name = "";

  // gate enable history, one entry per cycle
  bit run_now = 1'b1;
  bit run_before = 1'b1;
  int stop_age = -1;

  // phase of each accepted record and returned credit
  int pass_phase [PHASES];
  int end_phase [PHASES];
  int credit_phase [PHASES];
  bit record_pending = 1'b0;
  bit record_pending_end = 1'b0;
  bit record_pending_before = 1'b0;
  bit credit_pending = 1'b0;
  bit credit_pending_before = 1'b0;

  // hull side state
  int  hull_policy = HULL_DELAY;
  int  hull_parameter = 0;
  int  offered_age = 0;
  int  records_seen = 0;
  int  end_records = 0;
  bit  held_valid = 1'b0;
  logic [41:0] held_record;
  bit  stopped_while_offered = 1'b0;

  // merge side state
  int  merge_mode = MERGE_PROMPT;
  int  merge_parameter = 0;
  int  outstanding = 0;
  int  most_outstanding = 0;
  int  credits_returned = 0;
  int  last_credit = 0;
  int  stop_pulses = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int next_random(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= MAX_MESSAGES) begin
      $display("ERROR %s cycle %0d: %s", run_name, cycle, message);
    end
  endfunction

  function automatic int phase_of(input bit previous, input bit current, input bit following);
    if (current && !following) begin
      return PHASE_CLOSING;
    end
    if (!current) begin
      return previous ? PHASE_STOPPED_FIRST : PHASE_STOPPED_LATER;
    end
    return previous ? PHASE_OPEN : PHASE_REOPENED;
  endfunction

  function automatic string phase_counts(input int counts [PHASES]);
    return $sformatf("%0d/%0d/%0d/%0d/%0d", counts[0], counts[1], counts[2], counts[3], counts[4]);
  endfunction

  // case files
  task automatic read_case(input string folder);
    int count;
    int bytes;
    int bytes_before;
    $readmemh({folder, "/info.hex"}, info_file);
    count = int'(info_file[0]);
    if (count < 1 || blocks + count > MAX_BLOCKS) begin
      $display("FAIL coder cannot use case %s (%0d blocks)", folder, count);
      $fatal(1);
    end
    $readmemh({folder, "/coeff.hex"}, coeff_file, 0, count * 256 - 1);
    $readmemh({folder, "/side.hex"}, side_file, 0, count - 1);
    $readmemh({folder, "/t2_len.hex"}, length_file, 0, count - 1);
    bytes = 0;
    for (int b = 0; b < count; b++) begin
      bytes += int'(length_file[b]);
    end
    if (bytes > 0) begin
      $readmemh({folder, "/t2_bytes.hex"}, byte_file, 0, bytes - 1);
    end
    bytes_before = 0;
    for (int b = 0; b < count; b++) begin
      logic [14:0] magnitude_or;
      magnitude_or = '0;
      for (int beat = 0; beat < 256; beat++) begin
        logic [63:0] beat_data;
        beat_data = coeff_file[b * 256 + beat];
        coefficients[(blocks + b) * 256 + beat] = beat_data;
        for (int row = 0; row < 4; row++) begin
          magnitude_or |= beat_data[row * 16 +: 15];
        end
      end
      block_zero[blocks + b] = magnitude_or == '0;
      block_msb[blocks + b] = 4'd0;
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        if (magnitude_or[bit_index]) begin
          block_msb[blocks + b] = 4'(bit_index);
        end
      end
      block_passes[blocks + b] = block_zero[blocks + b] ? 0 : 3 * (int'(block_msb[blocks + b]) + 1) - 2;
      sideband[blocks + b] = side_file[b];
      codeword_length[blocks + b] = length_file[b];
      codeword_start[blocks + b] = total_bytes + bytes_before;
      bytes_before += int'(length_file[b]);
    end
    for (int i = 0; i < bytes; i++) begin
      codeword[total_bytes + i] = byte_file[i];
    end
    total_bytes += bytes;
    blocks += count;
    $display("case %s: %0d code-blocks, %0d codeword bytes", folder, count, bytes);
  endtask

  // gated clock edges, checked against the enable of the cycle before each edge
  int gated_edges = 0;
  int gated_edges_seen = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // gate enable, sampled once per cycle
  task automatic sample_enable();
    cycle++;
    if (cycle > 1 && (gated_edges - gated_edges_seen != int'(run_now))) begin
      fail($sformatf("%0d gated edges after a cycle with enable %0b", gated_edges - gated_edges_seen, run_now));
    end
    gated_edges_seen = gated_edges;
    run_before = run_now;
    run_now = dut.run;
    if (run_now) begin
      stop_age = -1;
    end else begin
      stop_age++;
    end

    // classify last cycle's transfers now that the next enable is known
    if (record_pending) begin
      if (record_pending_end) begin
        end_phase[phase_of(record_pending_before, run_before, run_now)]++;
      end else begin
        pass_phase[phase_of(record_pending_before, run_before, run_now)]++;
      end
    end
    if (credit_pending) begin
      credit_phase[phase_of(credit_pending_before, run_before, run_now)]++;
    end
    record_pending = 1'b0;
    credit_pending = 1'b0;

    if (active && (cycle - last_progress > HANG_CYCLES)) begin
      fail($sformatf("no record, word or credit for %0d cycles (outstanding %0d, run %0b, rec_valid %0b)",
                     HANG_CYCLES, outstanding, run_now, rec_valid));
      finish_bench();
    end
  endtask

  // hull side
  function automatic void choose_hull_policy();
    int slot;
    if (!stressed) begin
      hull_policy = HULL_DELAY;
      hull_parameter = 0;
      return;
    end
    slot = records_seen % 22;
    case (slot)
      0: begin hull_policy = HULL_DELAY; hull_parameter = 0; end
      1: begin hull_policy = HULL_DELAY; hull_parameter = 1; end
      2: begin hull_policy = HULL_STOP; hull_parameter = 0; end
      3: begin hull_policy = HULL_DELAY; hull_parameter = 2; end
      4: begin hull_policy = HULL_STOP; hull_parameter = 1; end
      5: begin hull_policy = HULL_DELAY; hull_parameter = 3; end
      6: begin hull_policy = HULL_REOPEN; hull_parameter = 0; end
      7: begin hull_policy = HULL_STOP; hull_parameter = 2; end
      8: begin hull_policy = HULL_DELAY; hull_parameter = 5; end
      9: begin hull_policy = HULL_STOP; hull_parameter = 3; end
      10: begin hull_policy = HULL_DELAY; hull_parameter = 400; end
      11: begin hull_policy = HULL_STOP; hull_parameter = 0; end
      12: begin hull_policy = HULL_DELAY; hull_parameter = 8; end
      13: begin hull_policy = HULL_STOP; hull_parameter = 6; end
      14: begin hull_policy = HULL_DELAY; hull_parameter = 2000; end
      15: begin hull_policy = HULL_REOPEN; hull_parameter = 0; end
      16, 17, 18: begin hull_policy = HULL_RANDOM; hull_parameter = 4 << (records_seen % 3); end
      19, 20: begin hull_policy = HULL_CLOSING; hull_parameter = 0; end
      default: begin hull_policy = HULL_DELAY; hull_parameter = next_random(40); end
    endcase
  endfunction

  // the closing phase is aimed at from inside, since no port shows the edge after which the gate shuts
  function automatic bit last_credit_taken();
    return dut.run && dut.busy && dut.word_taken && (dut.credits == CREDIT_WIDTH'(1));
  endfunction

  function automatic bit skid_filling();
    return dut.run && dut.record_taken && dut.out_valid && !rec_ready;
  endfunction

  function automatic bit hull_accepts();
    if (offered_age >= FALLBACK_CYCLES) begin
      return 1'b1;
    end
    case (hull_policy)
      HULL_STOP: return stop_age >= hull_parameter;
      HULL_REOPEN: return stopped_while_offered && run_now && !run_before;
      HULL_RANDOM: return next_random(hull_parameter) == 0;
      HULL_CLOSING: return last_credit_taken();
      default: return offered_age >= hull_parameter;
    endcase
  endfunction

  task automatic hull_cycle();
    bit ready;
    logic [41:0] offered;
    ready = 1'b0;
    if (active) begin
      offered = {rec_bank, rec_addr, rec_data};
      if (held_valid && (!rec_valid || offered != held_record)) begin
        fail($sformatf("refused record %h withdrawn or changed to %0b %h", held_record, rec_valid, offered));
      end
      if (rec_valid) begin
        if (!held_valid) begin
          offered_age = 0;
          stopped_while_offered = 1'b0;
          choose_hull_policy();
        end
        if (!run_now) begin
          stopped_while_offered = 1'b1;
        end
        ready = hull_accepts();
        if (ready) begin
          records.push_back(offered);
          records_seen++;
          last_progress = cycle;
          record_pending = 1'b1;
          record_pending_end = rec_addr[5:0] == 6'd63;
          record_pending_before = run_before;
          if (rec_addr[5:0] == 6'd63) begin
            end_records++;
          end
        end else begin
          offered_age++;
        end
        held_valid = !ready;
        held_record = offered;
      end else begin
        held_valid = 1'b0;
        ready = stressed ? next_random(2) == 0 : 1'b1;
      end
    end
    rec_ready = ready;
  endtask

  // merge side
  function automatic bit merge_returns();
    if (outstanding == 0) begin
      return 1'b0;
    end
    if (cycle - last_credit >= FALLBACK_CYCLES / 4) begin
      return 1'b1;
    end
    case (merge_mode)
      MERGE_STOP: return stop_age == merge_parameter;
      MERGE_PAIR: return (stop_age == merge_parameter) || (run_now && !run_before && cycle - last_credit == 1);
      MERGE_SPARSE: return cycle % (97 + merge_parameter) == 0;
      MERGE_RANDOM: return next_random(2 + merge_parameter) == 0;
      MERGE_CLOSING: return skid_filling();
      default: return 1'b1;
    endcase
  endfunction

  task automatic merge_cycle();
    bit pulse;
    pulse = 1'b0;
    if (stressed && (cycle % MERGE_WINDOW == 0)) begin
      merge_mode = (cycle / MERGE_WINDOW) % MERGE_MODES;
      merge_parameter = (cycle / (MERGE_WINDOW * MERGE_MODES)) % 5;
    end
    if (active) begin
      if (word_valid) begin
        words.push_back({word_tag, word_last, word_bytes, word_data});
        outstanding++;
        last_progress = cycle;
        if (outstanding > most_outstanding) begin
          most_outstanding = outstanding;
        end
        if (outstanding > CREDITS) begin
          fail($sformatf("word sent with %0d words already waiting for credits", outstanding - 1));
        end
      end
      pulse = merge_returns();
      if (pulse) begin
        outstanding--;
        credits_returned++;
        last_credit = cycle;
        last_progress = cycle;
        credit_pending = 1'b1;
        credit_pending_before = run_before;
        if (!run_now) begin
          stop_pulses++;
        end
      end
    end
    credit_return = pulse;
  endtask

  // the enable is sampled before either side decides, so the order of these calls matters
  always @(negedge clk) begin
    sample_enable();
    hull_cycle();
    merge_cycle();
  end

  // loader side
  task automatic load_block(input int b);
    @(negedge clk);
    while (!idle) begin
      @(negedge clk);
    end
    for (int beat = 0; beat < 256; beat++) begin
      while (stressed && next_random(16) == 0) begin
        load_valid = 1'b0;
        @(negedge clk);
      end
      load_valid = 1'b1;
      load_addr = 8'(beat);
      load_data = coefficients[b * 256 + beat];
      last_progress = cycle;
      @(negedge clk);
    end
    load_valid = 1'b0;
    repeat (1 + (stressed ? next_random(3) : 0)) begin
      @(negedge clk);
    end
    start_valid = 1'b1;
    start_tag = sideband[b][15:0];
    start_weight = sideband[b][31:16];
    start_band = sideband[b][33:32];
    start_msb = block_msb[b];
    start_zero = block_zero[b];
    start_slot = 3'(b % 8);
    start_bank = 1'((b / 3) % 2);
    @(negedge clk);
    start_valid = 1'b0;
  endtask

  task automatic code_all(input string name, input bit with_stalls);
    run_name = name;
    stressed = with_stalls;
    records.delete();
    words.delete();
    records_seen = 0;
    end_records = 0;
    outstanding = 0;
    most_outstanding = 0;
    credits_returned = 0;
    stop_pulses = 0;
    held_valid = 1'b0;
    merge_mode = MERGE_PROMPT;
    for (int p = 0; p < PHASES; p++) begin
      pass_phase[p] = 0;
      end_phase[p] = 0;
      credit_phase[p] = 0;
    end

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    last_progress = cycle;
    last_credit = cycle;
    active = 1'b1;

    for (int b = 0; b < blocks; b++) begin
      load_block(b);
    end

    // drain, then watch for anything offered twice
    while (!(idle && end_records >= blocks && outstanding == 0)) begin
      @(negedge clk);
    end
    repeat (TAIL_CYCLES) @(negedge clk);
    active = 1'b0;
    @(negedge clk);
    if (dut.credits != CREDIT_WIDTH'(CREDITS)) begin
      fail($sformatf("coder holds %0d credits after all %0d were returned", dut.credits, CREDITS));
    end
  endtask

  // marker bit writes to words 43 to 53 of the slot may come between its records
  task automatic skip_marks(inout int r, input logic bank, input logic [2:0] slot);
    while ((r < records.size()) && (records[r][37:32] >= 6'd43) && (records[r][37:32] != 6'd63)) begin
      if ((records[r][41:38] != {bank, slot}) || (records[r][37:32] > 6'd53) || (records[r][30:5] != '0)
          || (records[r][2:0] > 3'd4)) begin
        fail($sformatf("marker record %0d is %h", r, records[r]));
      end
      r++;
    end
  endtask

  // expected records and words of every block
  task automatic check_run();
    int r;
    int w;
    r = 0;
    w = 0;
    if (end_records != blocks) begin
      fail($sformatf("%0d end records for %0d code-blocks", end_records, blocks));
    end
    for (int b = 0; b < blocks; b++) begin
      logic [2:0] slot;
      logic bank;
      int length;
      int word_count;
      slot = 3'(b % 8);
      bank = 1'((b / 3) % 2);
      for (int k = 0; k < block_passes[b]; k++) begin
        skip_marks(r, bank, slot);
        if (r >= records.size()) begin
          fail($sformatf("block %0d: record of pass %0d missing", b, k + 1));
          return;
        end
        if (records[r][41:32] != {bank, slot, 6'(k)}) begin
          fail($sformatf("block %0d pass %0d: record %0d at bank %0b address %h", b, k + 1, r,
                         records[r][41], records[r][40:32]));
          return;
        end
        if ((k == block_passes[b] - 1) && (records[r][31:16] != codeword_length[b])) begin
          fail($sformatf("block %0d: last pass length %0d, codeword %0d bytes", b, records[r][31:16],
                         codeword_length[b]));
        end
        r++;
      end
      skip_marks(r, bank, slot);
      if (r >= records.size()) begin
        fail($sformatf("block %0d: end record missing", b));
        return;
      end
      if (records[r] != {bank, slot, 6'd63, sideband[b][15:0], 2'd0, 6'(block_passes[b]), 4'd0, block_msb[b]}) begin
        fail($sformatf("block %0d: end record %h", b, records[r]));
        return;
      end
      r++;

      length = int'(codeword_length[b]);
      word_count = (length + 3) / 4;
      for (int i = 0; i < word_count; i++) begin
        logic [31:0] expected;
        int valid;
        if (w >= words.size()) begin
          fail($sformatf("block %0d: word %0d missing", b, i));
          return;
        end
        valid = (i == word_count - 1) ? length - 4 * i : 4;
        expected = '0;
        for (int j = 0; j < valid; j++) begin
          expected[31 - 8 * j -: 8] = codeword[codeword_start[b] + 4 * i + j];
        end
        if (words[w] != {sideband[b][15:0], i == word_count - 1, 3'(valid), expected}) begin
          fail($sformatf("block %0d word %0d: got tag %h last %0b bytes %0d data %h, expected %h", b, i,
                         words[w][51:36], words[w][35], words[w][34:32], words[w][31:0], expected));
          return;
        end
        w++;
      end
    end
    if (r != records.size()) begin
      fail($sformatf("%0d records beyond the last end record", records.size() - r));
    end
    if (w != words.size()) begin
      fail($sformatf("%0d words beyond the last codeword", words.size() - w));
    end
    if (credits_returned != words.size()) begin
      fail($sformatf("%0d credits returned for %0d words", credits_returned, words.size()));
    end
  endtask

  function automatic bit same_records();
    if (records.size() != reference_records.size()) begin
      return 1'b0;
    end
    foreach (records[i]) begin
      if (records[i] != reference_records[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit same_words();
    if (words.size() != reference_words.size()) begin
      return 1'b0;
    end
    foreach (words[i]) begin
      if (words[i] != reference_words[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic finish_bench();
    $display("column checks: %0d bound, %0d coded columns, %0d with a significant right neighbour",
             ebcot_monitor::column_checks, ebcot_monitor::columns_checked, ebcot_monitor::right_neighbours_significant);
    if (ebcot_monitor::column_checks != 1) begin
      fail($sformatf("%0d column checks bound to the coder, expected 1", ebcot_monitor::column_checks));
    end else if (ebcot_monitor::right_neighbours_significant == 0) begin
      fail("the column check saw no coded column with a significant right neighbour");
    end
    if (ebcot_monitor::column_errors != 0) begin
      fail($sformatf("%0d coded columns missed a significant right neighbour", ebcot_monitor::column_errors));
    end
    if (errors == 0) begin
      $display("PASS coder blocks=%0d records=%0d end_records=%0d words=%0d credits=%0d cycles=%0d",
               blocks, reference_records.size(), end_records, reference_words.size(), credits_returned, cycle);
    end else begin
      $display("FAIL coder %0d errors, first in %s: %s", errors, run_name, first_error);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_CYCLES * 10);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_bench();
  end

  initial begin
    string folder;
    int seed;
    for (int i = 0; i < MAX_CASES; i++) begin
      if ($value$plusargs($sformatf("case%0d=%%s", i), folder)) begin
        read_case(folder);
      end
    end
    if (blocks == 0) begin
      $display("FAIL coder no case given (+case0=FOLDER)");
      $fatal(1);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) | 32'd1;
    end

    // reference run, never refused and credits back at once
    code_all("reference", 1'b0);
    check_run();
    reference_records = records;
    reference_words = words;
    $display("reference: %0d records, %0d words, %0d cycles", records.size(), words.size(), cycle);

    // stalled run
    code_all("stalled", 1'b1);
    check_run();
    if (!same_records()) begin
      for (int i = 0; i < records.size() && i < reference_records.size(); i++) begin
        if (records[i] != reference_records[i]) begin
          fail($sformatf("record %0d is %h, %h without stalls", i, records[i], reference_records[i]));
          break;
        end
      end
      if (records.size() != reference_records.size()) begin
        fail($sformatf("%0d records, %0d without stalls", records.size(), reference_records.size()));
      end
    end
    if (!same_words()) begin
      fail($sformatf("%0d words differ from the %0d without stalls", words.size(), reference_words.size()));
    end
    $display("stalled: %0d records, %0d words, %0d credits (%0d while stopped), most waiting %0d",
             records.size(), words.size(), credits_returned, stop_pulses, most_outstanding);
    $display("phases open/closing/stopped_first/stopped_later/reopened: pass records %s, end records %s, credits %s",
             phase_counts(pass_phase), phase_counts(end_phase), phase_counts(credit_phase));

    // every phase of the enable must have seen a transfer
    for (int p = 0; p < PHASES; p++) begin
      if (pass_phase[p] + end_phase[p] == 0) begin
        fail($sformatf("no record accepted in phase %0d of the gate enable", p));
      end
      if (credit_phase[p] == 0) begin
        fail($sformatf("no credit returned in phase %0d of the gate enable", p));
      end
    end
    finish_bench();
  end

endmodule
