// ============================================================================
// sram_512x32_write_port.sv : 512x32 SRAM wrapper, data pin seen on writes only
// ============================================================================

module sram_512x32 #(
  parameter int READ_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 request,
  input  logic                 write,
  input  logic [8:0]           addr,
  input  logic [31:0]          wdata,
  output logic [READ_BITS-1:0] rdata
);

  logic [31:0] macro_dout;

  // With A_BIST_EN low the macro takes A_DIN only in a cycle with A_MEN and
  // A_WEN high, so the pin is held at zero in every other cycle. An
  // equivalence check then compares the data of the writes alone.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request),
    .A_WEN       (request & write),
    .A_REN       (request & ~write),
    .A_ADDR      (addr),
    .A_DIN       ((request & write) ? wdata : 32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout[READ_BITS-1:0];
    end
  end

endmodule
