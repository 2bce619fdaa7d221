// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic              meta;
  logic              stable;
  logic [COPIES-1:0] copy;

  // None of these flops has an asynchronous clear, so that the reset asserts
  // as well as releases on a clock edge. The clock must run while the pin is
  // low.
  always_ff @(posedge clk) begin
    meta   <= rst_in_n;
    stable <= meta;
  end

  // One copy for each group of loads, placed beside it, so that the recovery
  // path from this stage is short. The copies all change at the same edge.
  always_ff @(posedge clk) begin
    copy <= {COPIES{stable}};
  end

  assign rst_out_n = scan_mode ? {COPIES{rst_in_n}} : copy;

endmodule
