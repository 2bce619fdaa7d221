// ============================================================================
// rx_fifo_reset.sv : receive FIFO handshake and its mutant, two clocks
// ============================================================================

module rx_fifo_reset #(
  parameter MIN_LOW = 4
) (
  (* gclk *) input step,
  input        clk_core,
  input        clk_fr,
  input        rst_core_n,
  input        rst_fr_n,
  input [63:0] fr_rx_data,
  input [7:0]  fr_rx_keep,
  input        fr_rx_sof,
  input        fr_rx_eof,
  input [7:0]  fr_rx_link,
  input        fr_rx_valid,
  input        rd_ready
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each step is a moment at which either clock may rise. The core clock
  // (128 MHz) rises once or twice between two framer edges, and the framer
  // clock (100 MHz) at most once between two core edges. Both are low at
  // the first step, so that no edge goes uncounted.
  reg       first;
  reg       core_before;
  reg       fr_before;
  reg [1:0] core_since_fr;
  reg       fr_since_core;
  reg       fr_seen;

  wire core_rise = clk_core & ~core_before;
  wire fr_rise   = clk_fr & ~fr_before;

  always @(posedge step) begin
    first         <= 1'b0;
    core_before   <= clk_core;
    fr_before     <= clk_fr;
    core_since_fr <= fr_rise ? 2'd0 : core_since_fr + core_rise;
    fr_since_core <= core_rise ? 1'b0 : (fr_since_core | fr_rise);
    fr_seen       <= fr_seen | fr_rise;
  end

  always @* begin
    if (first) begin
      assume (!clk_core && !clk_fr);
    end
    assume (core_since_fr + core_rise <= 2);
    assume (!(fr_since_core && fr_rise));
    if (fr_rise && fr_seen) begin
      assume (core_since_fr + core_rise >= 1);
    end
  end

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  // An edge sees the pin as it was at the step before. Every low pulse,
  // the first included, must span MIN_LOW edges of both clocks.
  reg       core_pin_before;
  reg       fr_pin_before;
  reg [3:0] core_pin_core_edges;
  reg [3:0] core_pin_fr_edges;
  reg [3:0] fr_pin_core_edges;
  reg [3:0] fr_pin_fr_edges;

  function [3:0] count_up(input [3:0] count, input edge_seen);
    count_up = (count == 4'd15) ? count : count + edge_seen;
  endfunction

  always @(posedge step) begin
    core_pin_before <= rst_core_n;
    fr_pin_before   <= rst_fr_n;
    if (core_pin_before) begin
      core_pin_core_edges <= 4'd0;
      core_pin_fr_edges   <= 4'd0;
    end else begin
      core_pin_core_edges <= count_up(core_pin_core_edges, core_rise);
      core_pin_fr_edges   <= count_up(core_pin_fr_edges, fr_rise);
    end
    if (fr_pin_before) begin
      fr_pin_core_edges <= 4'd0;
      fr_pin_fr_edges   <= 4'd0;
    end else begin
      fr_pin_core_edges <= count_up(fr_pin_core_edges, core_rise);
      fr_pin_fr_edges   <= count_up(fr_pin_fr_edges, fr_rise);
    end
  end

  always @* begin
    if (!core_pin_before && rst_core_n) begin
      assume (count_up(core_pin_core_edges, core_rise) >= MIN_LOW);
      assume (count_up(core_pin_fr_edges, fr_rise) >= MIN_LOW);
    end
    if (!fr_pin_before && rst_fr_n) begin
      assume (count_up(fr_pin_core_edges, core_rise) >= MIN_LOW);
      assume (count_up(fr_pin_fr_edges, fr_rise) >= MIN_LOW);
    end
  end

  // ==========================================================================
  // Resets, as in the top
  // ==========================================================================

  wire fr_rst_n;
  wire core_seen_fr_n;
  wire core_open_fr;
  wire core_rst_n;
  wire fr_seen_core_n;

  plain_reset_sync u_fr_reset (.clk (clk_fr), .rst_in_n (rst_fr_n), .rst_out_n (fr_rst_n));
  early_reset_sync u_core_reset_fr (
    .clk (clk_fr), .rst_in_n (rst_core_n), .early_n (core_open_fr), .rst_out_n (core_seen_fr_n)
  );
  reg core_fr_meta;
  reg core_fr_open;

  always @(posedge clk_core) begin
    core_fr_meta <= core_open_fr;
    core_fr_open <= core_fr_meta;
  end

  held_reset_sync u_core_reset (.clk (clk_core), .rst_in_n (rst_core_n), .hold (core_fr_open), .rst_out_n (core_rst_n));
  plain_reset_sync u_fr_reset_core (.clk (clk_core), .rst_in_n (rst_fr_n), .rst_out_n (fr_seen_core_n));

  wire fifo_fr_rst_n   = fr_rst_n & core_seen_fr_n;
  wire fifo_core_rst_n = core_rst_n & fr_seen_core_n;

  // ==========================================================================
  // Receive port and FIFO, original and mutant
  // ==========================================================================

  wire        wr_valid;
  wire [81:0] wr_data;
  wire        wr_ready;
  wire [5:0]  wr_free;
  wire        fr_rx_ready;

  rx_ingress u_rx_ingress (
    .clk (clk_fr), .rst_n (fr_rst_n), .port_open (core_open_fr),
    .fr_rx_data (fr_rx_data), .fr_rx_keep (fr_rx_keep), .fr_rx_sof (fr_rx_sof), .fr_rx_eof (fr_rx_eof),
    .fr_rx_link (fr_rx_link), .fr_rx_valid (fr_rx_valid), .fr_rx_ready (fr_rx_ready),
    .fifo_wr_valid (wr_valid), .fifo_wr_ready (wr_ready), .fifo_wr_data (wr_data), .fifo_wr_free (wr_free)
  );

  async_fifo u_rx_fifo (
    .scan_en (1'b0),
    .wr_clk (clk_fr), .wr_rst_n (fifo_fr_rst_n), .wr_valid (wr_valid), .wr_ready (wr_ready),
    .wr_data (wr_data), .wr_free (wr_free),
    .rd_clk (clk_core), .rd_rst_n (fifo_core_rst_n), .rd_valid (), .rd_ready (rd_ready), .rd_data ()
  );

  wire        mutant_wr_valid;
  wire [81:0] mutant_wr_data;
  wire        mutant_wr_ready;
  wire [5:0]  mutant_wr_free;
  wire        mutant_fr_rx_ready;

  rx_ingress u_mutant_ingress (
    .clk (clk_fr), .rst_n (fr_rst_n), .port_open (core_open_fr),
    .fr_rx_data (fr_rx_data), .fr_rx_keep (fr_rx_keep), .fr_rx_sof (fr_rx_sof), .fr_rx_eof (fr_rx_eof),
    .fr_rx_link (fr_rx_link), .fr_rx_valid (fr_rx_valid), .fr_rx_ready (mutant_fr_rx_ready),
    .fifo_wr_valid (mutant_wr_valid), .fifo_wr_ready (mutant_wr_ready), .fifo_wr_data (mutant_wr_data),
    .fifo_wr_free (mutant_wr_free)
  );

  async_fifo_mutant u_mutant_fifo (
    .scan_en (1'b0),
    .wr_clk (clk_fr), .wr_rst_n (fifo_fr_rst_n), .wr_valid (mutant_wr_valid), .wr_ready (mutant_wr_ready),
    .wr_data (mutant_wr_data), .wr_free (mutant_wr_free),
    .rd_clk (clk_core), .rd_rst_n (fifo_core_rst_n), .rd_valid (), .rd_ready (rd_ready), .rd_data ()
  );

  // ==========================================================================
  // Both FIFOs without traffic
  // ==========================================================================

  // With no write the free count is 32 from the edge after the write side
  // opens and 0 otherwise, so it shows the handshake alone.
  wire [5:0] idle_wr_free;
  wire [5:0] idle_mutant_wr_free;

  async_fifo u_idle_fifo (
    .scan_en (1'b0),
    .wr_clk (clk_fr), .wr_rst_n (fifo_fr_rst_n), .wr_valid (1'b0), .wr_ready (), .wr_data (82'd0),
    .wr_free (idle_wr_free),
    .rd_clk (clk_core), .rd_rst_n (fifo_core_rst_n), .rd_valid (), .rd_ready (1'b0), .rd_data ()
  );

  async_fifo_mutant u_idle_mutant_fifo (
    .scan_en (1'b0),
    .wr_clk (clk_fr), .wr_rst_n (fifo_fr_rst_n), .wr_valid (1'b0), .wr_ready (), .wr_data (82'd0),
    .wr_free (idle_mutant_wr_free),
    .rd_clk (clk_core), .rd_rst_n (fifo_core_rst_n), .rd_valid (), .rd_ready (1'b0), .rd_data ()
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The synchronizers have no reset, so the checks start once a pulse has
  // passed three edges of both clocks. held is set at a framer edge that
  // finds the write side in reset, and ends when both sides are out of it.
  reg started;
  reg fifo_fr_rst_before;
  reg held_since_edge;
  reg free_differed;

  wire both_up = fifo_fr_rst_n & fifo_core_rst_n;
  wire held    = held_since_edge & ~both_up;

  initial begin
    assume (first && !fr_seen && core_since_fr == 2'd0 && !fr_since_core);
    assume (!core_pin_before && !fr_pin_before);
    assume (core_pin_core_edges == 4'd0 && core_pin_fr_edges == 4'd0);
    assume (fr_pin_core_edges == 4'd0 && fr_pin_fr_edges == 4'd0);
    assume (!started && !held_since_edge && !free_differed);
  end

  always @(posedge step) begin
    started            <= started | (core_pin_core_edges >= 4'd3 && core_pin_fr_edges >= 4'd3)
                                  | (fr_pin_core_edges >= 4'd3 && fr_pin_fr_edges >= 4'd3);
    fifo_fr_rst_before <= fifo_fr_rst_n;
    if (fr_rise && !fifo_fr_rst_before) begin
      held_since_edge <= 1'b1;
    end else if (both_up) begin
      held_since_edge <= 1'b0;
    end
    if (fr_rise) begin
      free_differed <= idle_mutant_wr_free != idle_wr_free;
    end
  end

  always @* begin
    if (started) begin
      // fr_rx_ready low until both sides of the FIFO are out of reset
      ready_held_original : assert (!(held && fr_rx_ready));
`ifndef ORIGINAL_ONLY
      ready_held_mutant : assert (!(held && mutant_fr_rx_ready));

      // the mutant's free count leaves zero one framer edge early at most
      free_same_or_ahead : assert (idle_mutant_wr_free == idle_wr_free
                                   || (idle_wr_free == 6'd0 && idle_mutant_wr_free == 6'd32));
      ahead_one_edge     : assert (!(fr_rise && free_differed && idle_mutant_wr_free != idle_wr_free));
`endif

      free_ahead  : cover (idle_mutant_wr_free != idle_wr_free);
      ready_again : cover (mutant_fr_rx_ready && !held_since_edge && free_differed);
    end
  end

endmodule
