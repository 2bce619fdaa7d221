// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync #(
  parameter int COPIES = 1,
  parameter bit EARLY  = 1'b0
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  input  logic              hold,
  output logic              early_n,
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
  // While hold is high they do not fall, so that the ports in front of the
  // domain can close first. Release does not wait for it.
  always_ff @(posedge clk) begin
    copy <= {COPIES{stable | hold}};
  end

  // The bypass is one kit multiplexer for each copy, so that synthesis can't
  // merge it with the logic behind it. A merged form can keep a redundant
  // term from the pin to the output, which is then a path from the
  // asynchronous pin to the loads that no synchronizer stands on, although
  // scan_mode is low.
  for (genvar i = 0; i < COPIES; i++) begin : g_bypass
    sg13g2_mux2_1 u_bypass (
      .A0 (copy[i]),
      .A1 (rst_in_n),
      .S  (scan_mode),
      .X  (rst_out_n[i])
    );
  end

  // The second stage leads the copies by at least one edge. A port closes
  // on it, so that it is closed before the logic behind it is reset.
  if (EARLY) begin : g_early
    sg13g2_mux2_1 u_bypass (
      .A0 (stable),
      .A1 (rst_in_n),
      .S  (scan_mode),
      .X  (early_n)
    );
  end else begin : g_no_early
    assign early_n = 1'b1;
  end

endmodule
