module ebcot_coder_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        finish,
  output logic        word_push,
  output logic [31:0] word_data,
  output logic [2:0]  word_bytes,
  output logic        word_last
);

  // a full word is held until the next byte or the finish shows whether it is the last one
  logic [31:0] held;
  logic [2:0]  held_count;
  logic        push_now;

  assign push_now = (byte_valid && (held_count == 3'd4)) || (finish && (held_count != 3'd0));

  // the word leaves from a register, so the credit count behind it starts from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_push <= 1'b0;
      word_data <= '0;
      word_bytes <= '0;
      word_last <= 1'b0;
    end else begin
      word_push <= push_now && !start;
      if (push_now) begin
        word_data <= held;
        word_bytes <= held_count;
        word_last <= finish;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_count <= '0;
    end else if (start || finish) begin
      held <= '0;
      held_count <= '0;
    end else if (byte_valid) begin
      if (held_count == 3'd4) begin
        held <= {byte_data, 24'd0};
        held_count <= 3'd1;
      end else begin
        case (held_count[1:0])
          2'd0: held[31:24] <= byte_data;
          2'd1: held[23:16] <= byte_data;
          2'd2: held[15:8] <= byte_data;
          default: held[7:0] <= byte_data;
        endcase
        held_count <= held_count + 3'd1;
      end
    end
  end

endmodule
