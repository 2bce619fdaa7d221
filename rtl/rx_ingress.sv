// ============================================================================
// rx_ingress.sv : framer receive port and receive FIFO write side
// ============================================================================

module rx_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,

  input  logic [63:0] fr_rx_data,
  input  logic [7:0]  fr_rx_keep,
  input  logic        fr_rx_sof,
  input  logic        fr_rx_eof,
  input  logic [7:0]  fr_rx_link,
  input  logic        fr_rx_valid,
  output logic        fr_rx_ready,

  output logic        fifo_wr_valid,
  input  logic        fifo_wr_ready,
  output logic [81:0] fifo_wr_data,
  input  logic [5:0]  fifo_wr_free
);

  // A beat accepted at edge t is pushed at t+1, and a ready set at t admits a
  // beat at t+1 that is pushed at t+2. With the beat pushed at t itself, three
  // pushes follow each reading of the free count, so ready needs four entries.
  localparam logic [5:0] READY_FREE = 6'd4;

  logic        accept;
  logic        free_ready;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_sof;
  logic        beat_eof;
  logic [7:0]  beat_link;

  assign accept = fr_rx_valid & fr_rx_ready;

  // ready from the free entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_ready <= 1'b0;
    end else begin
      free_ready <= fifo_wr_free >= READY_FREE;
    end
  end

  // port_open is the core reset seen in this domain, one edge ahead of the
  // FIFO reset. The core domain waits for it before it enters reset.
  assign fr_rx_ready = free_ready & port_open;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_keep  <= '0;
      beat_sof   <= 1'b0;
      beat_eof   <= 1'b0;
      beat_link  <= '0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_data <= fr_rx_data;
        beat_keep <= fr_rx_keep;
        beat_sof  <= fr_rx_sof;
        beat_eof  <= fr_rx_eof;
        beat_link <= fr_rx_link;
      end
    end
  end

  // A beat meets a FIFO that is not ready only while the FIFO is held in
  // reset, and it is then lost with the rest of the FIFO's contents.
  assign fifo_wr_valid = beat_valid;
  assign fifo_wr_data  = {beat_link, beat_eof, beat_sof, beat_keep, beat_data};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fifo_wr_valid & ~fifo_wr_ready |-> fifo_wr_free == 6'd0)
    else $error("beat lost at the receive FIFO");

endmodule
