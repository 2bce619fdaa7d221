// ============================================================================
// withdrawn.v : stand-in netlist view on the withdrawn memory
// ============================================================================

module mlppp (clk_core, rd_data);
  input         clk_core;
  output [63:0] rd_data;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_bank0 (.A_CLK(clk_core), .A_DOUT(rd_data));
endmodule
