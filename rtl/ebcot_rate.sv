module ebcot_rate #(
  parameter logic [3:0] REVISION = 4'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             clock_request,

  input  logic [1:0]       pruned,
  input  logic [1:0][3:0]  group_count,
  input  logic [1:0][15:0] group_budget,
  output logic [1:0]       release_toggle,

  output logic             busy,
  output logic             read,
  output logic             bank,
  output logic [8:0]       address,
  input  logic [1:0][31:0] bank_data,

  output logic             tr_valid,
  input  logic             tr_ready,
  output logic [31:0]      tr_data,
  output logic             tr_last,

  output logic             status_done,
  output logic [15:0]      status_group,
  output logic [15:0]      status_budget,
  output logic [15:0]      status_total,
  output logic             status_truncated
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    COUNT_READ,
    COUNT_WAIT,
    STEP_READ,
    STEP_WAIT,
    STEP_DECIDE,
    FINAL_READ,
    FINAL_END_READ,
    FINAL_WAIT,
    FINAL_FIRST,
    FINAL_SECOND,
    DONE
  } rate_state_t;

  rate_state_t     state;
  logic [2:0]      slot;
  logic [5:0]      word;
  logic [7:0][5:0] passes;
  logic [3:0]      count;
  logic [15:0]     budget;
  logic [2:0]      last_slot;
  logic [4:0]      step;
  logic [15:0]     threshold;
  logic [15:0]     candidate;
  logic [1:0]      wait_count;
  logic            wait_done;
  logic [15:0]     group_number;

  // Decoded events of the search, kept as nets through synthesis so that a metal-only revision can tap them
  // from spare gates.
  (* keep *) logic search_start;
  (* keep *) logic step_over;
  (* keep *) logic group_finish;

  assign count = group_count[bank];
  assign budget = group_budget[bank];
  assign last_slot = 3'(count - 4'd1);
  assign wait_done = wait_count == 2'd2;
  assign busy = state != IDLE;

  // threshold under test: the next bit of the bisection, then the result itself
  always_comb begin
    candidate = threshold;
    if (step < 5'd16) begin
      candidate = threshold | (16'd1 << (5'd15 - step));
    end
  end

  // read requests
  logic slot_empty;

  assign slot_empty = passes[slot] == 6'd0;

  always_comb begin
    read = 1'b0;
    address = {slot, word};
    case (state)
      COUNT_READ: begin
        read = 1'b1;
        address = {slot, 6'd63};
      end
      STEP_READ: begin
        read = !slot_empty;
      end
      FINAL_READ: begin
        read = !slot_empty;
      end
      FINAL_END_READ: begin
        read = 1'b1;
        address = {slot, 6'd63};
      end
      default: begin
      end
    endcase
  end

  // returns three cycles after the request
  logic [2:0]      return_valid;
  logic [2:0]      return_count;
  logic [2:0]      return_end;
  logic [2:0]      return_slot_last;
  logic [2:0][2:0] return_slot;
  logic [2:0][5:0] return_pass;
  logic [31:0]     data;
  logic            qualifies;

  assign data = bank_data[bank];
  assign qualifies = data[15:0] > candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
      return_count <= 3'd0;
      return_end <= 3'd0;
      return_slot_last <= 3'd0;
      return_slot <= '0;
      return_pass <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read && (state == STEP_READ || state == FINAL_READ)};
      return_count <= {return_count[1:0], state == COUNT_READ};
      return_end <= {return_end[1:0], state == FINAL_END_READ};
      return_slot_last <= {return_slot_last[1:0], word == passes[slot] - 6'd1};
      return_slot <= {return_slot[1:0], slot};
      return_pass <= {return_pass[1:0], word + 6'd1};
    end
  end

  // totals
  logic [1:0][33:0] queue;
  logic [1:0]       queue_count;
  logic             queue_write_pointer;
  logic             queue_read_pointer;
  logic             queue_push;
  logic [33:0]      queue_entry;
  logic             load;
  logic             group_sent;
  logic             tr_group_last;
  logic [18:0] total;
  logic [15:0] slot_length;
  logic [5:0]  point_pass;
  logic [15:0] point_length;
  logic [15:0] end_tag;
  logic [3:0]  end_msb;

  assign search_start = state == START;
  assign step_over = state == STEP_DECIDE && total > {3'd0, budget};
  assign group_finish = state == DONE && group_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= '0;
      total <= 19'd0;
      slot_length <= 16'd0;
      point_pass <= 6'd0;
      point_length <= 16'd0;
      end_tag <= 16'd0;
      end_msb <= 4'd0;
    end else begin
      if (search_start) begin
        passes <= '0;
      end
      if (return_count[2]) begin
        passes[return_slot[2]] <= data[13:8];
      end

      if (state == STEP_DECIDE || search_start) begin
        total <= 19'd0;
        slot_length <= 16'd0;
      end else if (state == FINAL_FIRST && queue_push) begin
        total <= total + {3'd0, point_length};
      end else if (return_valid[2] && state != FINAL_READ && state != FINAL_END_READ && state != FINAL_WAIT) begin
        if (return_slot_last[2]) begin
          total <= total + {3'd0, qualifies ? data[31:16] : slot_length};
          slot_length <= 16'd0;
        end else if (qualifies) begin
          slot_length <= data[31:16];
        end
      end

      if ((state == FINAL_SECOND && queue_push) || state == STEP_DECIDE) begin
        point_pass <= 6'd0;
        point_length <= 16'd0;
      end else if (return_valid[2] && qualifies) begin
        point_pass <= return_pass[2];
        point_length <= data[31:16];
      end

      if (return_end[2]) begin
        end_tag <= data[31:16];
        end_msb <= data[3:0];
      end
    end
  end

  // record queue ahead of the output register

  assign queue_push = (state == FINAL_FIRST || state == FINAL_SECOND) && queue_count != 2'd2;

  always_comb begin
    queue_entry = {1'b0, 1'b0, end_tag, 2'b00, point_pass, 4'b0000, end_msb};
    if (state == FINAL_SECOND) begin
      queue_entry = {slot == last_slot, 1'b1, 16'd0, point_length};
    end
  end

  // tr_ready is the load enable of the output register
  assign load = tr_ready | !tr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      tr_valid <= 1'b0;
      tr_last <= 1'b0;
      tr_group_last <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (load) begin
        tr_valid <= queue_count != 2'd0;
        tr_last <= queue[queue_read_pointer][32] & (queue_count != 2'd0);
        tr_group_last <= queue[queue_read_pointer][33] & (queue_count != 2'd0);
        if (queue_count != 2'd0) begin
          queue_read_pointer <= !queue_read_pointer;
        end
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, load && queue_count != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write_pointer] <= queue_entry;
    end
    if (load) begin
      tr_data <= queue[queue_read_pointer][31:0];
    end
  end

  // registered, so tr_ready reaches only the output stage's load enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sent <= 1'b0;
    end else begin
      group_sent <= tr_valid & tr_ready & tr_group_last;
    end
  end

  // search sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bank <= 1'b0;
      slot <= 3'd0;
      word <= 6'd0;
      step <= 5'd0;
      threshold <= 16'd0;
      wait_count <= 2'd0;
      group_number <= 16'd0;
      release_toggle <= 2'b00;
      status_done <= 1'b0;
      status_group <= 16'd0;
      status_budget <= 16'd0;
      status_total <= 16'd0;
    end else begin
      wait_count <= 2'd0;
      case (state)
        IDLE: begin
          if (pruned[bank]) begin
            state <= START;
          end
        end
        START: begin
          slot <= 3'd0;
          word <= 6'd0;
          step <= 5'd0;
          threshold <= 16'd0;
          state <= COUNT_READ;
        end

        // pass count of every block
        COUNT_READ: begin
          slot <= slot + 3'd1;
          if (slot == last_slot) begin
            state <= COUNT_WAIT;
          end
        end
        COUNT_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_done) begin
            slot <= 3'd0;
            word <= 6'd0;
            state <= STEP_READ;
          end
        end

        // total over every hull word of the group at one threshold
        STEP_READ: begin
          if (slot_empty || word == passes[slot] - 6'd1) begin
            word <= 6'd0;
            slot <= slot + 3'd1;
            if (slot == last_slot) begin
              state <= STEP_WAIT;
            end
          end else begin
            word <= word + 6'd1;
          end
        end
        STEP_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_done) begin
            state <= STEP_DECIDE;
          end
        end
        STEP_DECIDE: begin
          slot <= 3'd0;
          word <= 6'd0;
          step <= step + 5'd1;
          if (step_over) begin
            threshold <= step < 5'd16 ? candidate : threshold + 16'd1;
          end
          state <= step == 5'd16 ? FINAL_READ : STEP_READ;
        end

        // chosen point of each block, then its record
        FINAL_READ: begin
          if (slot_empty || word == passes[slot] - 6'd1) begin
            state <= FINAL_END_READ;
          end else begin
            word <= word + 6'd1;
          end
        end
        FINAL_END_READ: begin
          state <= FINAL_WAIT;
        end
        FINAL_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_done) begin
            state <= FINAL_FIRST;
          end
        end
        FINAL_FIRST: begin
          if (queue_push) begin
            state <= FINAL_SECOND;
          end
        end
        FINAL_SECOND: begin
          if (queue_push) begin
            word <= 6'd0;
            slot <= slot + 3'd1;
            state <= slot == last_slot ? DONE : FINAL_READ;
          end
        end

        // the bank is free once its last record has left the port
        DONE: begin
          if (group_finish) begin
            release_toggle[bank] <= !release_toggle[bank];
            status_done <= 1'b1;
            status_group <= group_number;
            status_budget <= budget;
            status_total <= total[15:0];
            group_number <= group_number + 16'd1;
            bank <= !bank;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // truncation flag of revision A1: set by any step whose total exceeds the budget, which is exactly when t*
  // leaves 0, and reported with the rest of the group's status
  if (REVISION >= 4'd1) begin : g_truncated
    logic search_truncated;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        search_truncated <= 1'b0;
        status_truncated <= 1'b0;
      end else begin
        if (search_start) begin
          search_truncated <= 1'b0;
        end else if (step_over) begin
          search_truncated <= 1'b1;
        end
        if (group_finish) begin
          status_truncated <= search_truncated;
        end
      end
    end
  end else begin : g_no_truncated
    assign status_truncated = 1'b0;
  end

  // clock request
  assign clock_request = (state != IDLE) | pruned[bank] | (queue_count != 2'd0) | tr_valid;

endmodule
