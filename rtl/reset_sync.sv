// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic stable;

  // Neither flop has an asynchronous clear, so that the reset asserts as well
  // as releases on a clock edge. The clock must run while the pin is low.
  always_ff @(posedge clk) begin
    meta   <= rst_in_n;
    stable <= meta;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stable;

endmodule
