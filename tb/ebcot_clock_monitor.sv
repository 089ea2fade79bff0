module ebcot_clock_monitor (
  input logic GCLK
);

  import ebcot_monitor::*;

  int unit = -1;

  initial begin
    unit = unit_of($sformatf("%m"));
    if (unit < 0) begin
      unknown_gates++;
      unknown_path = $sformatf("%m");
    end else begin
      gates[unit]++;
    end
  end

  // clones of one gate pulse together, so an edge is counted once per unit
  always @(posedge GCLK) begin
    if (unit >= 0 && last_edge[unit] != $realtime) begin
      last_edge[unit] = $realtime;
      edges[unit]++;
    end
  end

endmodule

bind sg13g2_slgcp_1 ebcot_clock_monitor u_clock_monitor (.GCLK(GCLK));
