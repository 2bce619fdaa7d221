// ============================================================================
// tx_egress.sv : framer transmit port behind the egress FIFO
// ============================================================================

module tx_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_rd_valid,
  output logic        fifo_rd_ready,
  input  logic [79:0] fifo_rd_data,

  output logic [63:0] fr_tx_data,
  output logic [7:0]  fr_tx_keep,
  output logic        fr_tx_sof,
  output logic        fr_tx_eof,
  output logic [7:0]  fr_tx_link,
  output logic        fr_tx_valid,
  input  logic        fr_tx_ready
);

  // FIFO word: data 63:0, keep 71:64, sof 72, eof 73, link 79:74

  logic        skid_valid;
  logic [79:0] skid_word;
  logic [79:0] port_word;
  logic        advance;
  logic        pull;

  // The FIFO is read while the skid register is empty, so fifo_rd_ready is a
  // flop. A beat pulled in a cycle in which the port stalls waits in the skid.
  assign fifo_rd_ready = ~skid_valid;
  assign pull          = fifo_rd_valid & ~skid_valid;
  assign advance       = ~fr_tx_valid | fr_tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_tx_valid <= 1'b0;
      port_word   <= '0;
    end else if (advance) begin
      fr_tx_valid <= skid_valid | pull;
      if (skid_valid) begin
        port_word <= skid_word;
      end else if (pull) begin
        port_word <= fifo_rd_data[79:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_word  <= '0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (pull) begin
      skid_valid <= 1'b1;
      skid_word  <= fifo_rd_data[79:0];
    end
  end

  assign fr_tx_data = port_word[63:0];
  assign fr_tx_keep = port_word[71:64];
  assign fr_tx_sof  = port_word[72];
  assign fr_tx_eof  = port_word[73];
  assign fr_tx_link = {2'b00, port_word[79:74]};

  a_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fr_tx_valid && !fr_tx_ready |=> fr_tx_valid && $stable(port_word));

endmodule
