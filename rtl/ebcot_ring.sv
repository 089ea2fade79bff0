module ebcot_ring #(
  parameter int         NUM_CODERS = 4,
  parameter logic [6:0] RING_NODE  = 7'h01,
  parameter logic [3:0] REVISION   = 4'd0
) (
  input  logic                  ring_clk,
  input  logic                  ring_gated_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_mode,
  output logic                  ring_reset_n,
  input  logic                  ring_clock_enabled,
  output logic                  ring_clock_request,

  input  logic                  ring_in_valid,
  input  logic                  ring_in_first,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_in_ready,
  output logic                  ring_out_valid,
  output logic                  ring_out_first,
  output logic [15:0]           ring_out_data,
  input  logic                  ring_out_ready,

  input  logic                  clk_core,
  input  logic                  core_rst_n,
  output logic                  config_valid,
  output logic [NUM_CODERS-1:0] coder_enable,
  output logic [15:0]           budget,
  input  logic                  status_done,
  input  logic [15:0]           status_group,
  input  logic [15:0]           status_budget,
  input  logic [15:0]           status_total,
  input  logic                  status_truncated
);

  ebcot_reset_sync u_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_reset_n)
  );

  // input register stage
  logic        input_valid;
  logic        input_first;
  logic [15:0] input_data;
  logic        ready_delayed;
  logic        word_taken;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
      input_first <= ring_in_first;
      ready_delayed <= ring_in_ready;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_data <= ring_in_data;
  end

  assign word_taken = input_valid & ready_delayed;

  // input buffer, sized for the words in flight behind the registered ready
  logic [3:0][16:0] buffer;
  logic [1:0]       buffer_write_pointer;
  logic [1:0]       buffer_read_pointer;
  logic [2:0]       buffer_count;
  logic             buffer_pop;
  logic             head_first;
  logic [15:0]      head_data;

  assign head_first = buffer[buffer_read_pointer][16];
  assign head_data = buffer[buffer_read_pointer][15:0];

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer <= 2'd0;
      buffer_count <= 3'd0;
      ring_in_ready <= 1'b0;
    end else begin
      if (word_taken) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(word_taken) - 3'(buffer_pop);
      ring_in_ready <= ({1'b0, buffer_count} + 4'(word_taken) + 4'(ring_in_ready)) < 4'd4;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_taken) begin
      buffer[buffer_write_pointer] <= {input_first, input_data};
    end
  end

  // node, behind the ring clock gate
  logic              expect_data;
  logic [15:0]       header;
  logic              addressed;
  logic              header_write;
  logic [7:0]        register_address;
  logic [NUM_CODERS-1:0] enable_register;
  logic [15:0]       budget_register;
  logic [15:0]       read_value;
  logic              complete_message;
  logic [16:0]       out_word;
  logic [1:0]        queue_count;

  // status copies in the ring domain
  logic              status_core_ready;
  logic              status_group_done;
  logic [15:0]       status_group_ring;
  logic [15:0]       status_budget_ring;
  logic [15:0]       status_total_ring;
  logic              status_truncated_ring;

  // revision cell: tie cells on the read multiplexer's ID and spare STATUS inputs, so that a metal-only
  // revision can change them
  logic [3:0]        revision;
  logic              status_spare;

  ebcot_revision #(
    .REVISION(REVISION)
  ) u_revision (
    .revision(revision),
    .status_spare(status_spare)
  );

  assign buffer_pop = ring_clock_enabled & (buffer_count != 3'd0) & (queue_count != 2'd2);
  assign header_write = header[15];
  assign addressed = header[14:8] == RING_NODE;
  assign register_address = header[7:0];
  assign complete_message = !head_first & expect_data;

  always_comb begin
    read_value = 16'd0;
    case (register_address)
      8'h00: read_value = {8'hEB, revision, 4'(NUM_CODERS)};
      8'h01: read_value = 16'(enable_register);
      8'h02: read_value = budget_register;
      8'h03: read_value = {13'd0, status_truncated_ring, status_group_done, status_core_ready};
      8'h04: read_value = status_group_ring;
      8'h05: read_value = status_budget_ring;
      8'h06: read_value = status_total_ring;
      default: read_value = 16'd0;
    endcase
  end

  always_comb begin
    out_word = {head_first, head_data};
    if (complete_message && addressed && !header_write) begin
      out_word = {1'b0, read_value};
    end
  end

  // a header always starts a new message, so a header met while data is expected drops the broken one
  always_ff @(posedge ring_gated_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      expect_data <= 1'b0;
      header <= 16'd0;
      enable_register <= '1;
      budget_register <= 16'hFFFF;
    end else if (buffer_pop) begin
      expect_data <= head_first;
      if (head_first) begin
        header <= head_data;
      end
      if (complete_message && addressed && header_write) begin
        if (register_address == 8'h01) begin
          enable_register <= head_data[NUM_CODERS-1:0];
        end
        if (register_address == 8'h02) begin
          budget_register <= head_data;
        end
      end
    end
  end

  // output queue and register
  logic [1:0][16:0] queue;
  logic             queue_write_pointer;
  logic             queue_read_pointer;
  logic             load;
  logic             queue_pop;

  // ring_out_ready is the load enable of the output register, as on the core's output links
  assign load = ring_out_ready | !ring_out_valid;
  assign queue_pop = load & (queue_count != 2'd0);

  always_ff @(posedge ring_gated_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      if (buffer_pop) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count <= queue_count + 2'(buffer_pop) - 2'(queue_pop);
      if (load) begin
        ring_out_valid <= queue_count != 2'd0;
        ring_out_first <= queue[queue_read_pointer][16] & (queue_count != 2'd0);
      end
    end
  end

  always_ff @(posedge ring_gated_clk) begin
    if (buffer_pop) begin
      queue[queue_write_pointer] <= out_word;
    end
    if (load) begin
      ring_out_data <= queue[queue_read_pointer][15:0];
    end
  end

  assign ring_clock_request = (buffer_count != 3'd0) | word_taken | (queue_count != 2'd0) | ring_out_valid;

  // configuration to the core, resent continuously
  // The holding register has no reset, so that a ring reset cannot change a word while the core takes it.
  logic [NUM_CODERS+15:0] config_hold;
  logic                   config_request;
  logic                   config_loaded;
  logic                   config_acknowledge;
  logic                   config_acknowledge_ring;
  logic                   config_request_core;
  logic                   config_running;
  logic                   config_armed;
  logic [1:0]             config_settle;

  always_ff @(posedge ring_clk) begin
    if (config_running && !config_request && !config_loaded && !config_acknowledge_ring) begin
      config_hold <= {enable_register, budget_register};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      config_running <= 1'b0;
      config_request <= 1'b0;
      config_loaded <= 1'b0;
    end else begin
      config_running <= 1'b1;
      if (config_running && !config_request && !config_loaded && !config_acknowledge_ring) begin
        config_loaded <= 1'b1;
      end
      if (config_loaded) begin
        config_loaded <= 1'b0;
        config_request <= 1'b1;
      end
      if (config_request && config_acknowledge_ring) begin
        config_request <= 1'b0;
      end
    end
  end

  ebcot_sync u_config_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(config_request),
    .q(config_request_core)
  );

  // A request already raised when the core reset ended may carry a word loaded before a later write, so it is
  // acknowledged without being taken. The synchroniser reads low for two edges after reset, so the low request
  // that arms the capture is looked for only after them.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_settle <= 2'b00;
      config_armed <= 1'b0;
      config_acknowledge <= 1'b0;
      config_valid <= 1'b0;
      coder_enable <= '0;
      budget <= 16'd0;
    end else begin
      config_settle <= {config_settle[0], 1'b1};
      if (config_settle[1] && !config_request_core) begin
        config_armed <= 1'b1;
      end
      if (config_request_core && !config_acknowledge) begin
        config_acknowledge <= 1'b1;
      end
      if (config_request_core && !config_acknowledge && config_armed) begin
        config_valid <= 1'b1;
        coder_enable <= config_hold[NUM_CODERS+15:16];
        budget <= config_hold[15:0];
      end
      if (!config_request_core && config_acknowledge) begin
        config_acknowledge <= 1'b0;
      end
    end
  end

  ebcot_sync u_config_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(config_acknowledge),
    .q(config_acknowledge_ring)
  );

  // status to the ring, resent continuously
  // Revision A1 adds TRUNCATED as the top bit of the held word. The load and capture conditions are kept as
  // nets through synthesis, so that a metal-only revision can tap them from spare gates.
  localparam int STATUS_WIDTH = REVISION >= 4'd1 ? 51 : 50;

  logic [STATUS_WIDTH-1:0] status_word;
  logic [STATUS_WIDTH-1:0] status_hold;
  (* keep *) logic         status_load;
  (* keep *) logic         status_capture;
  logic        status_request;
  logic        status_loaded;
  logic        status_acknowledge;
  logic        status_acknowledge_core;
  logic        status_request_ring;
  logic        status_running;
  logic        status_armed;
  logic [1:0]  status_settle;

  if (REVISION >= 4'd1) begin : g_status_truncated
    assign status_word = {status_truncated, config_valid, status_done, status_group, status_budget, status_total};
  end else begin : g_status
    assign status_word = {config_valid, status_done, status_group, status_budget, status_total};
  end

  assign status_load = status_running && !status_request && !status_loaded && !status_acknowledge_core;

  always_ff @(posedge clk_core) begin
    if (status_load) begin
      status_hold <= status_word;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_running <= 1'b0;
      status_request <= 1'b0;
      status_loaded <= 1'b0;
    end else begin
      status_running <= 1'b1;
      if (status_load) begin
        status_loaded <= 1'b1;
      end
      if (status_loaded) begin
        status_loaded <= 1'b0;
        status_request <= 1'b1;
      end
      if (status_request && status_acknowledge_core) begin
        status_request <= 1'b0;
      end
    end
  end

  ebcot_sync u_status_request_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(status_request),
    .q(status_request_ring)
  );

  assign status_capture = status_request_ring && !status_acknowledge && status_armed;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_settle <= 2'b00;
      status_armed <= 1'b0;
      status_acknowledge <= 1'b0;
      status_core_ready <= 1'b0;
      status_group_done <= 1'b0;
      status_group_ring <= 16'd0;
      status_budget_ring <= 16'd0;
      status_total_ring <= 16'd0;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
      if (status_settle[1] && !status_request_ring) begin
        status_armed <= 1'b1;
      end
      if (status_request_ring && !status_acknowledge) begin
        status_acknowledge <= 1'b1;
      end
      if (status_capture) begin
        status_core_ready <= status_hold[49];
        status_group_done <= status_hold[48];
        status_group_ring <= status_hold[47:32];
        status_budget_ring <= status_hold[31:16];
        status_total_ring <= status_hold[15:0];
      end
      if (!status_request_ring && status_acknowledge) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  if (REVISION >= 4'd1) begin : g_truncated_ring
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
      if (!ring_reset_n) begin
        status_truncated_ring <= 1'b0;
      end else if (status_capture) begin
        status_truncated_ring <= status_hold[50];
      end
    end
  end else begin : g_spare_ring
    assign status_truncated_ring = status_spare;
  end

  ebcot_sync u_status_acknowledge_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(status_acknowledge),
    .q(status_acknowledge_core)
  );

endmodule
