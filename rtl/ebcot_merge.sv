module ebcot_merge #(
  parameter int NUM_CODERS = 4,
  parameter int CREDITS    = 8
) (
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
  output logic                        clock_request,

  input  logic [NUM_CODERS-1:0]       word_valid,
  input  logic [NUM_CODERS-1:0][31:0] word_data,
  input  logic [NUM_CODERS-1:0][2:0]  word_bytes,
  input  logic [NUM_CODERS-1:0]       word_last,
  input  logic [NUM_CODERS-1:0][15:0] word_tag,
  output logic [NUM_CODERS-1:0]       credit_return,

  output logic                        t2_valid,
  input  logic                        t2_ready,
  output logic [31:0]                 t2_data,
  output logic [15:0]                 t2_tag,
  output logic                        t2_last,
  output logic [2:0]                  t2_bytes
);

  localparam int STAGE_BITS = $clog2(CREDITS);

  // words are captured on the free-running clock because they come without a ready
  logic [NUM_CODERS-1:0]       capture_valid;
  logic [NUM_CODERS-1:0][31:0] capture_data;
  logic [NUM_CODERS-1:0][1:0]  capture_bytes;
  logic [NUM_CODERS-1:0]       capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= word_valid;
    end
  end

  // the coder holds its word registers between words, so the capture needs no enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_CODERS; i++) begin
      capture_data[i] <= word_data[i];
      capture_bytes[i] <= 2'(word_bytes[i] - 3'd1);
      capture_last[i] <= word_last[i];
    end
  end

  // staging buffers, one per coder
  logic [NUM_CODERS-1:0][CREDITS-1:0][31:0] stage_data;
  logic [NUM_CODERS-1:0][CREDITS-1:0][1:0]  stage_bytes;
  logic [NUM_CODERS-1:0][CREDITS-1:0]       stage_last;
  logic [NUM_CODERS-1:0][CREDITS-1:0][15:0] stage_tag;
  logic [NUM_CODERS-1:0][STAGE_BITS-1:0]    stage_write_pointer;
  logic [NUM_CODERS-1:0][STAGE_BITS-1:0]    stage_read_pointer;
  logic [NUM_CODERS-1:0][STAGE_BITS:0]      stage_count;
  logic [NUM_CODERS-1:0]                    stage_pop;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_last <= '0;
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      stage_count <= '0;
    end else begin
      for (int i = 0; i < NUM_CODERS; i++) begin
        for (int e = 0; e < CREDITS; e++) begin
          if (capture_valid[i] && stage_write_pointer[i] == STAGE_BITS'(e)) begin
            stage_last[i][e] <= capture_last[i];
          end
        end
        if (capture_valid[i]) begin
          stage_write_pointer[i] <= stage_write_pointer[i] + 1'b1;
        end
        if (stage_pop[i]) begin
          stage_read_pointer[i] <= stage_read_pointer[i] + 1'b1;
        end
        stage_count[i] <= stage_count[i] + (STAGE_BITS + 1)'(capture_valid[i]) - (STAGE_BITS + 1)'(stage_pop[i]);
      end
    end
  end

  // the tag is read from the coder one cycle after its word, which is safe because
  // the tag changes only when the coder starts a block, hundreds of cycles after its last word
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < NUM_CODERS; i++) begin
      for (int e = 0; e < CREDITS; e++) begin
        if (capture_valid[i] && stage_write_pointer[i] == STAGE_BITS'(e)) begin
          stage_data[i][e] <= capture_data[i];
          stage_bytes[i][e] <= capture_bytes[i];
          stage_tag[i][e] <= word_tag[i];
        end
      end
    end
  end

  // a segment is up to four words of one block, ending early at the block's last word
  logic [NUM_CODERS-1:0]       segment_ready;
  logic [NUM_CODERS-1:0][2:0]  segment_length;
  logic [NUM_CODERS-1:0]       segment_end;
  logic [NUM_CODERS-1:0][2:0]  head_bytes;
  logic [NUM_CODERS-1:0][15:0] head_tag;
  logic [NUM_CODERS-1:0][31:0] head_data;

  always_comb begin
    for (int i = 0; i < NUM_CODERS; i++) begin
      segment_ready[i] = stage_count[i] >= (STAGE_BITS + 1)'(4);
      segment_length[i] = 3'd4;
      segment_end[i] = 1'b0;
      head_bytes[i] = 3'd4;
      for (int p = 3; p >= 0; p--) begin
        if ((STAGE_BITS + 1)'(p) < stage_count[i] && stage_last[i][stage_read_pointer[i] + STAGE_BITS'(p)]) begin
          segment_ready[i] = 1'b1;
          segment_length[i] = 3'(p + 1);
          segment_end[i] = 1'b1;
          head_bytes[i] = {1'b0, stage_bytes[i][stage_read_pointer[i] + STAGE_BITS'(p)]} + 3'd1;
        end
      end
      head_tag[i] = stage_tag[i][stage_read_pointer[i]];
      head_data[i] = stage_data[i][stage_read_pointer[i]];
    end
  end

  // fifo pointers, one wrap bit above the address
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  used;
  logic        room;

  assign used = write_pointer - read_pointer;
  assign room = used <= 10'd507;

  // round robin between coders with a segment, granted only while the writer is idle
  logic [NUM_CODERS-1:0] grant;
  logic [NUM_CODERS-1:0] last_grant;
  logic [NUM_CODERS-1:0] grant_next;
  logic                  granted;
  logic                  header_phase;
  logic                  data_phase;
  logic                  settle;
  logic [2:0]            write_remaining;
  logic                  idle_writer;

  assign idle_writer = !granted && !header_phase && !data_phase && !settle;

  always_comb begin
    grant_next = '0;
    for (int j = 0; j < NUM_CODERS; j++) begin
      if (last_grant[j]) begin
        for (int offset = NUM_CODERS; offset >= 1; offset--) begin
          if (segment_ready[(j + offset) % NUM_CODERS]) begin
            grant_next = '0;
            grant_next[(j + offset) % NUM_CODERS] = 1'b1;
          end
        end
      end
    end
  end

  assign stage_pop = data_phase ? grant : '0;

  // header from the granted coder, then its words one per cycle
  logic        fifo_write;
  logic [8:0]  fifo_write_address;
  logic [31:0] fifo_write_data;
  logic [31:0] header_word;
  logic [31:0] data_word;
  logic [2:0]  granted_length;

  always_comb begin
    header_word = '0;
    data_word = '0;
    granted_length = '0;
    for (int i = 0; i < NUM_CODERS; i++) begin
      if (grant[i]) begin
        header_word = header_word | {head_tag[i], 7'd0, segment_end[i], 1'b0, head_bytes[i], 1'b0, segment_length[i]};
        data_word = data_word | head_data[i];
        granted_length = granted_length | segment_length[i];
      end
    end
  end

  // pops reach the segment flags one cycle later, so the writer rests one cycle before the next grant
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      last_grant <= NUM_CODERS'(1);
      granted <= 1'b0;
      header_phase <= 1'b0;
      data_phase <= 1'b0;
      settle <= 1'b0;
      write_remaining <= 3'd0;
      write_pointer <= 10'd0;
      fifo_write <= 1'b0;
      fifo_write_address <= 9'd0;
      credit_return <= '0;
    end else begin
      fifo_write <= 1'b0;
      credit_return <= stage_pop;
      settle <= 1'b0;
      granted <= 1'b0;
      if (idle_writer && room && (|segment_ready)) begin
        grant <= grant_next;
        last_grant <= grant_next;
        granted <= 1'b1;
      end
      if (granted) begin
        header_phase <= 1'b1;
      end
      if (header_phase || data_phase) begin
        fifo_write <= 1'b1;
        fifo_write_address <= write_pointer[8:0];
        write_pointer <= write_pointer + 10'd1;
      end
      if (header_phase) begin
        header_phase <= 1'b0;
        data_phase <= 1'b1;
        write_remaining <= granted_length;
      end
      if (data_phase) begin
        write_remaining <= write_remaining - 3'd1;
        if (write_remaining == 3'd1) begin
          data_phase <= 1'b0;
          settle <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_phase) begin
      fifo_write_data <= header_word;
    end else if (data_phase) begin
      fifo_write_data <= data_word;
    end
  end

  // fifo reads, issued only for words already handed to the write port
  logic        fifo_read;
  logic [8:0]  fifo_read_address;
  logic [31:0] macro_data;
  logic [31:0] read_data;
  logic [1:0]  read_shift;
  logic [2:0]  in_flight;
  logic [2:0]  queue_count;
  logic        issue;

  assign in_flight = 3'(fifo_read) + 3'(read_shift[0]) + 3'(read_shift[1]);
  assign issue = (read_pointer != write_pointer) && (queue_count + in_flight < 3'd4);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= 1'b0;
      fifo_read_address <= 9'd0;
      read_pointer <= 10'd0;
      read_shift <= 2'b00;
    end else begin
      fifo_read <= issue;
      read_shift <= {read_shift[0], fifo_read};
      if (issue) begin
        fifo_read_address <= read_pointer[8:0];
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  ebcot_sram_fifo u_fifo (
    .clk(gated_clk),
    .write_enable(fifo_write),
    .write_address(fifo_write_address),
    .write_data(fifo_write_data),
    .read_enable(fifo_read),
    .read_address(fifo_read_address),
    .read_data(macro_data)
  );

  always_ff @(posedge gated_clk) begin
    read_data <= macro_data;
  end

  // header parsing
  logic        expect_header;
  logic [2:0]  remaining;
  logic [15:0] segment_tag;
  logic        segment_closes;
  logic [2:0]  segment_bytes;
  logic        push;
  logic [51:0] push_entry;
  logic        final_word;

  assign push = read_shift[1] & !expect_header;
  assign final_word = segment_closes & (remaining == 3'd1);
  assign push_entry = {segment_tag, final_word, final_word ? segment_bytes : 3'd4, read_data};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      remaining <= 3'd0;
      segment_tag <= 16'd0;
      segment_closes <= 1'b0;
      segment_bytes <= 3'd0;
    end else if (read_shift[1]) begin
      if (expect_header) begin
        expect_header <= 1'b0;
        remaining <= read_data[2:0];
        segment_tag <= read_data[31:16];
        segment_closes <= read_data[8];
        segment_bytes <= read_data[6:4];
      end else begin
        remaining <= remaining - 3'd1;
        if (remaining == 3'd1) begin
          expect_header <= 1'b1;
        end
      end
    end
  end

  // prefetch queue and output register
  logic [3:0][51:0] queue;
  logic [1:0]       queue_write_pointer;
  logic [1:0]       queue_read_pointer;
  logic             load;
  logic             queue_pop;

  // t2_ready is the load enable of the output register
  assign load = t2_ready | !t2_valid;
  assign queue_pop = load & (queue_count != 3'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
      t2_valid <= 1'b0;
      t2_last <= 1'b0;
      t2_bytes <= 3'd0;
      t2_tag <= 16'd0;
    end else begin
      if (push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(queue_pop);
      if (load) begin
        t2_valid <= queue_count != 3'd0;
        t2_tag <= queue[queue_read_pointer][51:36];
        t2_last <= queue[queue_read_pointer][35] & (queue_count != 3'd0);
        t2_bytes <= queue[queue_read_pointer][34:32];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue[queue_write_pointer] <= push_entry;
    end
    if (load) begin
      t2_data <= queue[queue_read_pointer][31:0];
    end
  end

  // clock request
  // the segment flags reach the request through a register on the free-running clock, and
  // the cycle after each captured word is covered by capture_seen until that register follows
  logic capture_seen;
  logic segment_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_seen <= 1'b0;
      segment_waiting <= 1'b0;
    end else begin
      capture_seen <= |capture_valid;
      segment_waiting <= |segment_ready;
    end
  end

  assign clock_request = (|word_valid) | (|capture_valid) | capture_seen | segment_waiting | granted | header_phase
                       | data_phase | settle | fifo_write | (read_pointer != write_pointer) | (|read_shift) | fifo_read
                       | (queue_count != 3'd0) | t2_valid | (|credit_return);

endmodule
