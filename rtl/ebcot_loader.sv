module ebcot_loader #(
  parameter int NUM_CODERS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   clock_request,

  input  logic                   wv_valid,
  output logic                   wv_ready,
  input  logic [63:0]            wv_data,
  input  logic                   wv_first,
  input  logic [15:0]            wv_tag,
  input  logic [1:0]             wv_band,
  input  logic [15:0]            wv_weight,
  input  logic                   wv_group_end,

  input  logic                   config_valid,
  input  logic [NUM_CODERS-1:0]  coder_enable,
  input  logic [15:0]            budget,

  input  logic [NUM_CODERS-1:0]  coder_idle,
  output logic [NUM_CODERS-1:0]  load_valid,
  output logic [7:0]             load_address,
  output logic [63:0]            load_data,
  output logic [NUM_CODERS-1:0]  start_valid,
  output logic [15:0]            start_tag,
  output logic [1:0]             start_band,
  output logic [15:0]            start_weight,
  output logic [3:0]             start_msb,
  output logic                   start_zero,
  output logic                   start_bank,
  output logic [2:0]             start_slot,

  input  logic [1:0]             release_toggle,
  output logic [1:0]             group_closed,
  output logic [1:0][3:0]        group_count,
  output logic [1:0][15:0]       group_budget
);

  // input register stage
  logic        input_valid;
  logic        ready_delayed;
  logic [63:0] input_data;
  logic        input_first;
  logic [15:0] input_tag;
  logic [1:0]  input_band;
  logic [15:0] input_weight;
  logic        input_group_end;
  logic        beat_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      ready_delayed <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= wv_valid;
      ready_delayed <= wv_ready;
      input_first <= wv_first;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= wv_data;
    input_tag <= wv_tag;
    input_band <= wv_band;
    input_weight <= wv_weight;
    input_group_end <= wv_group_end;
  end

  assign beat_taken = input_valid & ready_delayed;

  // input buffer
  logic [3:0][63:0] buffer_data;
  logic [3:0]       buffer_first;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       buffer_count;
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_first;
  logic             pop;

  logic [15:0]      side_tag;
  logic [1:0]       side_band;
  logic [15:0]      side_weight;
  logic             side_group_end;

  assign head_valid = buffer_count != 3'd0;
  assign head_data = buffer_data[read_pointer];
  assign head_first = buffer_first[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_first <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (beat_taken) begin
        buffer_first[write_pointer] <= input_first;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, beat_taken} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      buffer_data[write_pointer] <= input_data;
    end
  end

  // the sideband is kept once, since two first beats are always 256 beats apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_tag <= 16'd0;
      side_band <= 2'd0;
      side_weight <= 16'd0;
      side_group_end <= 1'b0;
    end else if (beat_taken && input_first) begin
      side_tag <= input_tag;
      side_band <= input_band;
      side_weight <= input_weight;
      side_group_end <= input_group_end;
    end
  end

  // configuration copy
  // The copy is held at an edge that can take a first beat and at the edge after one is taken, because wv_ready
  // for that beat was raised from the copy and the coder choice and the group budget read it two edges later.
  logic [NUM_CODERS-1:0] held_enable;
  logic [15:0]           held_budget;
  logic                  config_changed;
  logic                  config_update;
  logic                  first_at_pin;

  assign config_changed = (coder_enable != held_enable) | (budget != held_budget);
  assign config_update = config_changed & !first_at_pin & !(beat_taken & input_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_enable <= '0;
      held_budget <= 16'd0;
    end else if (config_update) begin
      held_enable <= coder_enable;
      held_budget <= budget;
    end
  end

  // block and group state
  logic                  in_block;
  logic [7:0]            beat_index;
  logic [NUM_CODERS-1:0] block_coder;
  logic [15:0]           block_tag;
  logic [1:0]            block_band;
  logic [15:0]           block_weight;
  logic                  block_bank;
  logic [2:0]            block_slot;
  logic [14:0]           magnitude_or;
  logic                  start_pending;

  logic                  group_open;
  logic                  group_bank;
  logic [2:0]            next_slot;
  logic [1:0]            bank_open;
  logic [1:0]            release_seen;
  logic [1:0]            release_event;

  logic [NUM_CODERS-1:0] available;
  logic [NUM_CODERS-1:0] chosen;
  logic                  can_start;
  logic                  start_block;
  logic                  closes_group;
  logic [2:0]            slot;
  logic [14:0]           head_magnitude;

  assign available = coder_idle & held_enable;
  assign release_event = release_toggle ^ release_seen;

  always_comb begin
    chosen = '0;
    for (int i = NUM_CODERS - 1; i >= 0; i--) begin
      if (available[i]) begin
        chosen = '0;
        chosen[i] = 1'b1;
      end
    end
  end

  assign can_start = config_valid & (|available) & (group_open | !bank_open[group_bank]);
  assign start_block = !in_block & head_valid & head_first & can_start;
  assign pop = (in_block & head_valid) | start_block | (!in_block & head_valid & !head_first);
  assign slot = group_open ? next_slot : 3'd0;
  assign closes_group = side_group_end | (slot == 3'd7);
  assign head_magnitude = head_data[62:48] | head_data[46:32] | head_data[30:16] | head_data[14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      beat_index <= 8'd0;
      block_coder <= '0;
      block_tag <= 16'd0;
      block_band <= 2'd0;
      block_weight <= 16'd0;
      block_bank <= 1'b0;
      block_slot <= 3'd0;
      magnitude_or <= 15'd0;
      start_pending <= 1'b0;
      group_open <= 1'b0;
      group_bank <= 1'b0;
      next_slot <= 3'd0;
      bank_open <= 2'b00;
      release_seen <= 2'b00;
      group_closed <= 2'b00;
      group_count <= '0;
      group_budget <= '0;
      load_valid <= '0;
      load_address <= 8'd0;
    end else begin
      load_valid <= '0;
      start_pending <= 1'b0;

      // bank release from the rate search
      for (int b = 0; b < 2; b++) begin
        if (release_event[b]) begin
          release_seen[b] <= release_toggle[b];
          bank_open[b] <= 1'b0;
          group_closed[b] <= 1'b0;
        end
      end

      // beats of the block in progress
      if (in_block && head_valid) begin
        load_valid <= block_coder;
        load_address <= beat_index;
        magnitude_or <= magnitude_or | head_magnitude;
        beat_index <= beat_index + 8'd1;
        if (beat_index == 8'd255) begin
          in_block <= 1'b0;
          start_pending <= 1'b1;
        end
      end

      // first beat: coder choice and group bookkeeping
      if (start_block) begin
        in_block <= 1'b1;
        beat_index <= 8'd1;
        block_coder <= chosen;
        block_tag <= side_tag;
        block_band <= side_band;
        block_weight <= side_weight;
        block_bank <= group_bank;
        block_slot <= slot;
        magnitude_or <= head_magnitude;
        load_valid <= chosen;
        load_address <= 8'd0;
        group_count[group_bank] <= {1'b0, slot} + 4'd1;
        if (!group_open) begin
          bank_open[group_bank] <= 1'b1;
          group_budget[group_bank] <= held_budget;
        end
        if (closes_group) begin
          group_closed[group_bank] <= 1'b1;
          group_open <= 1'b0;
          group_bank <= !group_bank;
          next_slot <= 3'd0;
        end else begin
          group_open <= 1'b1;
          next_slot <= slot + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      load_data <= head_data;
    end
  end

  // start pulse after the last beat
  logic [3:0] msb;

  always_comb begin
    msb = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (magnitude_or[b]) begin
        msb = 4'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= '0;
      start_tag <= 16'd0;
      start_band <= 2'd0;
      start_weight <= 16'd0;
      start_msb <= 4'd0;
      start_zero <= 1'b0;
      start_bank <= 1'b0;
      start_slot <= 3'd0;
    end else begin
      start_valid <= '0;
      if (start_pending) begin
        start_valid <= block_coder;
        start_tag <= block_tag;
        start_band <= block_band;
        start_weight <= block_weight;
        start_msb <= msb;
        start_zero <= magnitude_or == 15'd0;
        start_bank <= block_bank;
        start_slot <= block_slot;
      end
    end
  end

  // ready for the beat after next
  // wv_ready is a register, so it is lowered ahead of a possible first beat that could not be placed or that
  // would meet a change of the configuration copy, and the buffer takes the beats still in flight when it fills.
  logic [7:0] position;
  logic [7:0] pin_position;
  logic       first_possible;
  logic       room;
  logic       ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else begin
      position <= pin_position;
    end
  end

  always_comb begin
    pin_position = position;
    if (beat_taken) begin
      pin_position = input_first ? 8'd1 : position + 8'd1;
    end
  end

  assign first_at_pin = wv_ready & (pin_position == 8'd0);
  assign first_possible = (pin_position == 8'd0) | (wv_ready & (pin_position == 8'd255));
  assign room = ({1'b0, buffer_count} + {3'd0, beat_taken} + {3'd0, wv_ready}) < 4'd4;
  assign ready_next = config_valid & room & (!first_possible | (can_start & !config_changed));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wv_ready <= 1'b0;
    end else begin
      wv_ready <= ready_next;
    end
  end

  // clock request
  assign clock_request = ready_next | wv_ready | ready_delayed | head_valid | in_block | start_pending
                       | (|load_valid) | (|start_valid) | (|release_event) | config_changed;

endmodule
