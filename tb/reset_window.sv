// ============================================================================
// reset_window.sv : clock edges at which a domain is surely in reset
// ============================================================================

// A domain takes a reset three edges after the pin falls and leaves it
// three edges after the pin rises. A ready output whose flop follows the
// FIFO's free count falls one edge later, so the fall allows one extra edge.
// The core domain waits for fr_rx_ready to close and is given eight edges.
module reset_window #(
  parameter int FALL_EDGES = 4,
  parameter int RISE_EDGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  output logic in_reset
);

  int low_edges;
  int high_edges;
  bit was_held;

  initial begin
    low_edges = 0;
    high_edges = 0;
    was_held = 0;
  end

  assign in_reset = enable && ((rst_n === 1'b0 && low_edges >= FALL_EDGES)
                               || (rst_n === 1'b1 && was_held && high_edges < RISE_EDGES));

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (low_edges < 1000)
        low_edges <= low_edges + 1;
      high_edges <= 0;
      was_held <= low_edges >= FALL_EDGES;
    end else begin
      low_edges <= 0;
      if (high_edges < 1000)
        high_edges <= high_edges + 1;
    end
  end

endmodule
