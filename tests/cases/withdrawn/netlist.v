// Test input: a buffer bank still on the withdrawn 1024x64 memory
module bank_on_withdrawn (input clk, input [9:0] address, input [63:0] data, output [63:0] q);
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk), .A_ADDR(address), .A_DIN(data), .A_DOUT(q)
  );
endmodule
