// ============================================================================
// ctrl_axil.sv : AXI4-Lite slave for the register file
// ============================================================================

module ctrl_axil (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        core_open,
  output logic        core_open_axil,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [9:0]  aw_word;
  logic [9:0]  ar_word;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_done;
  logic        read_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        issue_write;
  logic        issue_read;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;

  // No register has a field in write data bits 31:25 and 15:14, so only the
  // other bits are stored.
  logic [24:16] wdata_high;
  logic [13:0]  wdata_low;

  assign reg_wdata = {7'd0, wdata_high, 2'd0, wdata_low};

  // ==========================================================================
  // Address and data channels
  // ==========================================================================

  assign aw_take    = axil_awvalid & axil_awready;
  assign w_take     = axil_wvalid & axil_wready;
  assign ar_take    = axil_arvalid & axil_arready;
  assign write_done = axil_bvalid & axil_bready;
  assign read_done  = axil_rvalid & axil_rready;

  // each channel holds one beat until its response has been taken
  assign aw_full_next = (aw_full | aw_take) & ~write_done;
  assign w_full_next  = (w_full | w_take) & ~write_done;
  assign ar_full_next = (ar_full | ar_take) & ~read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      ar_full      <= 1'b0;
      aw_ready     <= 1'b0;
      w_ready      <= 1'b0;
      ar_ready     <= 1'b0;
    end else begin
      aw_full      <= aw_full_next;
      w_full       <= w_full_next;
      ar_full      <= ar_full_next;
      aw_ready     <= core_ready & ~aw_full_next;
      w_ready      <= core_ready & ~w_full_next;
      ar_ready     <= core_ready & ~ar_full_next;
    end
  end

  // core_open falls when the core domain sees its reset pin. The core domain
  // enters reset only after core_open_axil has fallen, so no request is
  // taken from the edge at which it does. The flop has no reset, so that an
  // AXI4-Lite reset does not reach the core domain through it.
  always_ff @(posedge clk) begin
    core_open_axil <= core_open;
  end

  assign axil_awready = aw_ready & core_open_axil;
  assign axil_wready  = w_ready & core_open_axil;
  assign axil_arready = ar_ready & core_open_axil;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_word    <= '0;
      ar_word    <= '0;
      wdata_high <= '0;
      wdata_low  <= '0;
      reg_wstrb  <= '0;
    end else begin
      if (aw_take) begin
        aw_word <= axil_awaddr[11:2];
      end
      if (ar_take) begin
        ar_word <= axil_araddr[11:2];
      end
      if (w_take) begin
        wdata_high <= axil_wdata[24:16];
        wdata_low  <= axil_wdata[13:0];
        reg_wstrb  <= axil_wstrb;
      end
    end
  end

  // ==========================================================================
  // Register request
  // ==========================================================================

  // A complete write goes ahead of a waiting read.
  assign issue_write = ~reg_req & ~reg_ack & aw_full & w_full & ~axil_bvalid;
  assign issue_read  = ~reg_req & ~reg_ack & ar_full & ~axil_rvalid & ~issue_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req   <= 1'b0;
      reg_write <= 1'b0;
    end else if (issue_write | issue_read) begin
      reg_req   <= 1'b1;
      reg_write <= issue_write;
    end else if (reg_ack) begin
      reg_req   <= 1'b0;
    end
  end

  assign reg_addr = reg_write ? aw_word : ar_word;

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata  <= '0;
    end else begin
      if (reg_req & reg_ack & reg_write) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if (reg_req & reg_ack & ~reg_write) begin
        axil_rvalid <= 1'b1;
        axil_rdata  <= reg_rdata;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // four-phase request held steady until acknowledged
  request_held : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    reg_req && !reg_ack |=> reg_req && $stable(reg_write) && $stable(reg_addr)
  );

  write_data_held : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    reg_req && reg_write && !reg_ack |=> $stable(reg_wdata) && $stable(reg_wstrb)
  );

endmodule
