// ============================================================================
// xcheck_tb.sv : unknown values on control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int          IDLE_CYCLES  = 300;
  localparam int          ACCESS_LIMIT = 200;
  localparam logic [11:0] ID_ADDRESS   = 12'h000;
  localparam logic [31:0] ID_VALUE     = 32'h4D4C5050;
  localparam logic [11:0] LINK_ADDRESS = 12'h10C;
  localparam logic [31:0] LINK_VALUE   = 32'h0000_0231;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core;
  logic clk_axil;
  logic clk_fr;

  // clk_axil rises with every second core edge, in the same time step.
  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #3.90625ns;
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #3.90625ns;
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_fr = 1'b0;
    #2.7ns;
    forever begin
      clk_fr = 1'b1;
      #5ns;
      clk_fr = 1'b0;
      #5ns;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_core_n   = 1'b0;
  logic        rst_axil_n   = 1'b0;
  logic        rst_fr_n     = 1'b0;

  logic        tm_tx_tready;
  logic [63:0] tm_rx_tdata;
  logic [7:0]  tm_rx_tkeep;
  logic        tm_rx_tlast;
  logic [3:0]  tm_rx_tuser;
  logic        tm_rx_tvalid;

  logic [63:0] fr_tx_data;
  logic [7:0]  fr_tx_keep;
  logic        fr_tx_sof;
  logic        fr_tx_eof;
  logic [7:0]  fr_tx_link;
  logic        fr_tx_valid;
  logic        fr_rx_ready;

  logic [11:0] axil_awaddr  = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata   = '0;
  logic [3:0]  axil_wstrb   = '0;
  logic        axil_wvalid  = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready  = 1'b0;
  logic [11:0] axil_araddr  = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready  = 1'b0;

  logic [15:0] scan_out;

  // Traffic inputs stay idle, with both sinks ready.
  mlppp dut (
    .clk_core     (clk_core),
    .clk_axil     (clk_axil),
    .clk_fr       (clk_fr),
    .rst_core_n   (rst_core_n),
    .rst_axil_n   (rst_axil_n),
    .rst_fr_n     (rst_fr_n),

    .tm_tx_tdata  (64'd0),
    .tm_tx_tkeep  (8'd0),
    .tm_tx_tlast  (1'b0),
    .tm_tx_tuser  (4'd0),
    .tm_tx_tvalid (1'b0),
    .tm_tx_tready (tm_tx_tready),
    .tm_rx_tdata  (tm_rx_tdata),
    .tm_rx_tkeep  (tm_rx_tkeep),
    .tm_rx_tlast  (tm_rx_tlast),
    .tm_rx_tuser  (tm_rx_tuser),
    .tm_rx_tvalid (tm_rx_tvalid),
    .tm_rx_tready (1'b1),

    .fr_tx_data   (fr_tx_data),
    .fr_tx_keep   (fr_tx_keep),
    .fr_tx_sof    (fr_tx_sof),
    .fr_tx_eof    (fr_tx_eof),
    .fr_tx_link   (fr_tx_link),
    .fr_tx_valid  (fr_tx_valid),
    .fr_tx_ready  (1'b1),
    .fr_rx_data   (64'd0),
    .fr_rx_keep   (8'd0),
    .fr_rx_sof    (1'b0),
    .fr_rx_eof    (1'b0),
    .fr_rx_link   (8'd0),
    .fr_rx_valid  (1'b0),
    .fr_rx_ready  (fr_rx_ready),

    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),

    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  bit checking = 1'b0;
  int failures = 0;
  int checked_edges = 0;
  bit reported [string];

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("%t FAIL %s", $realtime, message);
  endfunction

  // Each output is reported once, at its first unknown value.
  function automatic void check_output(string name, logic [15:0] value, int width = 1);
    string bits = "";
    if ($isunknown(value)) begin
      if (!reported.exists(name)) begin
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          bits = {bits, $sformatf("%b", value[bit_index])};
        fail($sformatf("%s is %s", name, bits));
      end else begin
        failures++;
      end
      reported[name] = 1'b1;
    end
  endfunction

  function automatic void check_outputs();
    check_output("tm_tx_tready", tm_tx_tready);
    check_output("tm_rx_tvalid", tm_rx_tvalid);
    check_output("tm_rx_tlast",  tm_rx_tlast);
    check_output("fr_tx_valid",  fr_tx_valid);
    check_output("fr_tx_sof",    fr_tx_sof);
    check_output("fr_tx_eof",    fr_tx_eof);
    check_output("fr_rx_ready",  fr_rx_ready);
    check_output("axil_awready", axil_awready);
    check_output("axil_wready",  axil_wready);
    check_output("axil_bvalid",  axil_bvalid);
    check_output("axil_bresp",   axil_bresp, 2);
    check_output("axil_arready", axil_arready);
    check_output("axil_rvalid",  axil_rvalid);
    check_output("axil_rresp",   axil_rresp, 2);
    check_output("scan_out",     scan_out, 16);
    checked_edges++;
  endfunction

  always @(posedge clk_core or negedge clk_core or posedge clk_axil or negedge clk_axil
           or posedge clk_fr or negedge clk_fr) begin
    if (checking)
      check_outputs();
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Every ready and valid of the slave is a register output, so it is
  // sampled at the falling edge, and the transfer is taken at the next
  // rising edge.
  task automatic wait_axil(input string what, inout int cycles);
    @(negedge clk_axil);
    cycles++;
    if (cycles > ACCESS_LIMIT)
      $fatal(1, "AXI4-Lite %s took over %0d cycles", what, ACCESS_LIMIT);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response);
    bit take_address;
    bit take_data;
    int cycles = 0;

    @(negedge clk_axil);
    axil_awaddr  = address;
    axil_awvalid = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    while (axil_awvalid || axil_wvalid) begin
      take_address = axil_awvalid && axil_awready === 1'b1;
      take_data    = axil_wvalid && axil_wready === 1'b1;
      wait_axil("write address and data", cycles);
      if (take_address)
        axil_awvalid = 1'b0;
      if (take_data)
        axil_wvalid = 1'b0;
    end

    while (axil_bvalid !== 1'b1)
      wait_axil("write response", cycles);
    response = axil_bresp;
    wait_axil("write response", cycles);
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    bit take_address;
    int cycles = 0;

    @(negedge clk_axil);
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    axil_rready  = 1'b1;
    while (axil_arvalid) begin
      take_address = axil_arready === 1'b1;
      wait_axil("read address", cycles);
      if (take_address)
        axil_arvalid = 1'b0;
    end

    while (axil_rvalid !== 1'b1)
      wait_axil("read data", cycles);
    data     = axil_rdata;
    response = axil_rresp;
    wait_axil("read data", cycles);
    axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic [1:0]  response;

  // The pins are low from the start, as at power-up, for 16 cycles of
  // clk_axil (250 ns), four times the shortest pulse allowed. Checks start
  // once every domain has seen at least three edges of the low pins.
  initial begin
    repeat (8) @(negedge clk_axil);
    checking = 1'b1;
    repeat (8) @(negedge clk_axil);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    rst_fr_n   = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("%t reset done, %0d edges checked", $realtime, checked_edges);

    // Register accesses
    axil_read(ID_ADDRESS, data, response);
    if (data !== ID_VALUE || response !== 2'b00)
      fail($sformatf("ID read %h, response %b", data, response));

    axil_write(LINK_ADDRESS, LINK_VALUE, response);
    if (response !== 2'b00)
      fail($sformatf("LINK_CFG write response %b", response));

    axil_read(LINK_ADDRESS, data, response);
    if (data !== LINK_VALUE || response !== 2'b00)
      fail($sformatf("LINK_CFG read %h, response %b", data, response));

    repeat (50) @(posedge clk_core);
    $display("%t %0d edges checked, %0d unknown values", $realtime, checked_edges, failures);
    if (failures > 0) begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
