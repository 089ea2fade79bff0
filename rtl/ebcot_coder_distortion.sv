module ebcot_coder_distortion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] weight,
  input  logic        pass_done,
  input  logic [17:0] pass_sum,
  input  logic [3:0]  pass_plane,
  output logic        busy,
  output logic        result_valid,
  output logic [15:0] result,
  input  logic        result_taken
);

  logic [17:0] multiplicand;
  logic [15:0] multiplier;
  logic [33:0] product;
  logic [4:0]  step;
  logic [3:0]  plane;
  logic        multiplying;
  logic        normalising;

  logic [5:0]  zeros;
  logic [33:0] normal;
  logic signed [7:0] exponent;
  logic [9:0]  mantissa;
  logic [15:0] packed_value;

  // leading one of the product
  always_comb begin
    zeros = 6'd34;
    for (int i = 0; i < 34; i++) begin
      if (product[i]) begin
        zeros = 6'(33 - i);
      end
    end
    normal = product << zeros;
    exponent = 8'sd33 - $signed({2'b00, zeros}) + $signed({3'b000, plane, 1'b0}) - 8'sd16;
    if (exponent >= 8'sd9) begin
      mantissa = normal[33:24];
    end else begin
      mantissa = normal[33:24] >> (8'sd9 - exponent);
    end
    if ((product == '0) || (exponent < 8'sd0)) begin
      packed_value = '0;
    end else if (exponent >= 8'sd10) begin
      packed_value = {6'(exponent - 8'sd9), mantissa};
    end else begin
      packed_value = {6'd0, mantissa};
    end
  end

  // serial multiply, most significant weight bit first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
      product <= '0;
      step <= '0;
      plane <= '0;
      multiplying <= 1'b0;
      normalising <= 1'b0;
      result_valid <= 1'b0;
      result <= '0;
    end else begin
      if (pass_done && !busy) begin
        multiplicand <= pass_sum;
        multiplier <= weight;
        product <= '0;
        step <= '0;
        plane <= pass_plane;
        multiplying <= 1'b1;
      end else if (multiplying) begin
        product <= {product[32:0], 1'b0} + (multiplier[15] ? {16'd0, multiplicand} : 34'd0);
        multiplier <= {multiplier[14:0], 1'b0};
        step <= step + 5'd1;
        if (step == 5'd15) begin
          multiplying <= 1'b0;
          normalising <= 1'b1;
        end
      end else if (normalising) begin
        normalising <= 1'b0;
        result_valid <= 1'b1;
        result <= packed_value;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end
  end

  assign busy = multiplying || normalising || result_valid;

endmodule
