module ebcot_revision #(
  parameter logic [3:0] REVISION = 4'd0
) (
  output logic [3:0] revision,
  output logic       status_spare
);

  // Each bit has a tie cell of each value, and only one of them is connected, so a metal-only revision moves
  // a bit's loads to the other tie of its pair.
  logic [3:0] high;
  logic [3:0] low;

  for (genvar index = 0; index < 4; index++) begin : g_bit
    (* keep *) sg13g2_tiehi u_high (
      .L_HI(high[index])
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO(low[index])
    );

    assign revision[index] = REVISION[index] ? high[index] : low[index];
  end

  // spare STATUS input of the read multiplexer, low until a revision connects a register to its loads
  (* keep *) sg13g2_tielo u_status_low (
    .L_LO(status_spare)
  );

endmodule
