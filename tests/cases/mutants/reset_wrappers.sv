// ============================================================================
// reset_wrappers.sv : reset synchronizers for the FIFO reset check
// ============================================================================

// The check reads its own top with the Verilog front end, which can't set a
// parameter of a module that the SystemVerilog front end has read, and finds
// a module only under the name that the SystemVerilog front end gave it.
// These wrappers, read with the RTL, hold every reset_sync instance.
module plain_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .hold      (1'b0),
    .early_n   (),
    .rst_out_n (rst_out_n)
  );

endmodule

module held_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic hold,
  output logic rst_out_n
);

  reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .hold      (hold),
    .early_n   (),
    .rst_out_n (rst_out_n)
  );

endmodule

module early_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic early_n,
  output logic rst_out_n
);

  reset_sync #(
    .EARLY (1'b1)
  ) u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .hold      (1'b0),
    .early_n   (early_n),
    .rst_out_n (rst_out_n)
  );

endmodule
