// ============================================================================
// mux_cell.sv : function of the kit's two-input multiplexer
// ============================================================================

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
