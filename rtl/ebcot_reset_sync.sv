module ebcot_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  ebcot_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // scan shift drives the internal reset straight from the pin
  assign rst_n_out = scan_mode ? rst_n : released;

endmodule
