module ebcot_column_check (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        code,
  input logic [7:0]  column,
  input logic [10:0] decisions,
  input logic [3:0]  new_significance,
  input logic        right_ok
);

  import ebcot_monitor::*;

  // significance of every sample of the code-block, kept from the coded columns alone
  logic [3:0] significant [256];

  initial begin
    column_checks++;
    foreach (significant[i]) significant[i] = 4'h0;
  end

  // A column that codes a decision takes its right neighbour's significance from the column one stage behind
  // it, and from nowhere else. Its neighbour in the stripe must therefore follow it directly whenever the
  // neighbour holds a significant sample, whatever the finder skipped or stalled.
  always @(posedge clk) begin
    if (!rst_n || start) begin
      foreach (significant[i]) significant[i] = 4'h0;
    end else if (code) begin
      if (decisions != '0 && column[4:0] != 5'd31) begin
        columns_checked++;
        if (significant[column + 8'd1] != 4'h0) begin
          right_neighbours_significant++;
          if (!right_ok) begin
            column_errors++;
            $error("column check %m: column %0d of stripe %0d codes with its right neighbour taken as insignificant, which holds significance %b",
                   column[4:0], column[7:5], significant[column + 8'd1]);
          end
        end
      end
      significant[column] = significant[column] | new_significance;
    end
  end

endmodule

bind ebcot_coder_planes ebcot_column_check u_column_check (
  .clk(clk),
  .rst_n(rst_n),
  .start(start),
  .code(code),
  .column(c_column),
  .decisions(dec_valid),
  .new_significance(new_sig),
  .right_ok(c_right_ok)
);
