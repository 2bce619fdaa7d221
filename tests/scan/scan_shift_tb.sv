// ============================================================================
// scan_shift_tb.sv : shift and capture testbench for the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD = 20ns;
  localparam int      MAX_CYCLES  = 65536;

  logic        scan_clk;
  logic        scan_enable;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  logic [15:0] stimulus [MAX_CYCLES];
  logic [15:0] last_line;
  string       stimulus_file;
  string       response_file;
  int          cycles;
  int          response;

  event        before_capture;
  event        after_capture;

  // Functional inputs are held at zero and the resets inactive, in shift and
  // in capture, so that in shift every flop takes its scan input alone.
  mlppp dut (
    .clk_core     (scan_clk),
    .clk_axil     (scan_clk),
    .clk_fr       (scan_clk),
    .rst_core_n   (1'b1),
    .rst_axil_n   (1'b1),
    .rst_fr_n     (1'b1),

    .tm_tx_tdata  (64'd0),
    .tm_tx_tkeep  (8'd0),
    .tm_tx_tlast  (1'b0),
    .tm_tx_tuser  (4'd0),
    .tm_tx_tvalid (1'b0),
    .tm_tx_tready (),
    .tm_rx_tdata  (),
    .tm_rx_tkeep  (),
    .tm_rx_tlast  (),
    .tm_rx_tuser  (),
    .tm_rx_tvalid (),
    .tm_rx_tready (1'b0),

    .fr_tx_data   (),
    .fr_tx_keep   (),
    .fr_tx_sof    (),
    .fr_tx_eof    (),
    .fr_tx_link   (),
    .fr_tx_valid  (),
    .fr_tx_ready  (1'b0),
    .fr_rx_data   (64'd0),
    .fr_rx_keep   (8'd0),
    .fr_rx_sof    (1'b0),
    .fr_rx_eof    (1'b0),
    .fr_rx_link   (8'd0),
    .fr_rx_valid  (1'b0),
    .fr_rx_ready  (),

    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b0),

    .scan_en      (scan_enable),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Bit k of the stimulus goes in before edge k + 1, and line k of the
  // response is scan_out after that edge, sampled at the falling edge.
  initial begin
    scan_clk    = 1'b0;
    scan_enable = 1'b1;
    scan_in     = '0;

    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "needs +stimulus=FILE +response=FILE +cycles=N");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "cycles %0d outside 1 to %0d", cycles, MAX_CYCLES);
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++)
      stimulus[cycle] = 'x;
    $readmemb(stimulus_file, stimulus);
    last_line = stimulus[cycles - 1];
    if ($isunknown(last_line))
      $fatal(1, "stimulus %s is shorter than %0d lines", stimulus_file, cycles);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_file);

    // Low phase first, so that every clock gate's latch opens
    #(4 * HALF_PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
      $fwrite(response, "%b\n", scan_out);
    end

    $fclose(response);
    $display("shifted %0d cycles", cycles);

    // One capture edge, for a probe that the capture check binds in. scan_en
    // falls while the clock is low, so that every gate's latch takes GATE.
    if ($test$plusargs("capture=")) begin
      #(HALF_PERIOD / 2) scan_enable = 1'b0;
      #(HALF_PERIOD / 2 - 1ns) -> before_capture;
      #1ns scan_clk = 1'b1;
      #(HALF_PERIOD / 2) -> after_capture;
      #(HALF_PERIOD / 2) scan_clk = 1'b0;
      $display("captured once");
    end

    $finish;
  end

endmodule
