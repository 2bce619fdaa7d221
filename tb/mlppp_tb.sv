// ============================================================================
// mlppp_tb.sv : self-checking top-level testbench of the bundle engine
// ============================================================================

module mlppp_tb;

  import mlppp_model::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 7.8125;

  logic clk_core;
  logic clk_axil;
  logic clk_fr;
  real  period_ns;

  // Every delay in the bench is a constant. A delay computed at run time,
  // even in the watchdog, makes the simulator evaluate most of the design
  // in its active region, which costs about a fifth more time per cycle.
  // +period_ns is therefore only checked against the period built in.
  //
  // clk_axil toggles on every rising core edge, in the same process, so that
  // both clocks rise in one time step with no delta between them.
  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #(CORE_PERIOD_NS * 0.5ns);
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #(CORE_PERIOD_NS * 0.5ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_fr = 1'b0;
    #(2.7ns);
    forever begin
      clk_fr = 1'b1;
      #(5ns);
      clk_fr = 1'b0;
      #(5ns);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_core_n;
  logic        rst_axil_n;
  logic        rst_fr_n;

  logic [63:0] tm_tx_tdata;
  logic [7:0]  tm_tx_tkeep;
  logic        tm_tx_tlast;
  logic [3:0]  tm_tx_tuser;
  logic        tm_tx_tvalid;
  logic        tm_tx_tready;

  logic [63:0] tm_rx_tdata;
  logic [7:0]  tm_rx_tkeep;
  logic        tm_rx_tlast;
  logic [3:0]  tm_rx_tuser;
  logic        tm_rx_tvalid;
  logic        tm_rx_tready;

  logic [63:0] fr_tx_data;
  logic [7:0]  fr_tx_keep;
  logic        fr_tx_sof;
  logic        fr_tx_eof;
  logic [7:0]  fr_tx_link;
  logic        fr_tx_valid;
  logic        fr_tx_ready;

  logic [63:0] fr_rx_data;
  logic [7:0]  fr_rx_keep;
  logic        fr_rx_sof;
  logic        fr_rx_eof;
  logic [7:0]  fr_rx_link;
  logic        fr_rx_valid;
  logic        fr_rx_ready;

  logic [11:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;

  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mlppp dut (
    .clk_core     (clk_core),
    .clk_axil     (clk_axil),
    .clk_fr       (clk_fr),
    .rst_core_n   (rst_core_n),
    .rst_axil_n   (rst_axil_n),
    .rst_fr_n     (rst_fr_n),
    .tm_tx_tdata  (tm_tx_tdata),
    .tm_tx_tkeep  (tm_tx_tkeep),
    .tm_tx_tlast  (tm_tx_tlast),
    .tm_tx_tuser  (tm_tx_tuser),
    .tm_tx_tvalid (tm_tx_tvalid),
    .tm_tx_tready (tm_tx_tready),
    .tm_rx_tdata  (tm_rx_tdata),
    .tm_rx_tkeep  (tm_rx_tkeep),
    .tm_rx_tlast  (tm_rx_tlast),
    .tm_rx_tuser  (tm_rx_tuser),
    .tm_rx_tvalid (tm_rx_tvalid),
    .tm_rx_tready (tm_rx_tready),
    .fr_tx_data   (fr_tx_data),
    .fr_tx_keep   (fr_tx_keep),
    .fr_tx_sof    (fr_tx_sof),
    .fr_tx_eof    (fr_tx_eof),
    .fr_tx_link   (fr_tx_link),
    .fr_tx_valid  (fr_tx_valid),
    .fr_tx_ready  (fr_tx_ready),
    .fr_rx_data   (fr_rx_data),
    .fr_rx_keep   (fr_rx_keep),
    .fr_rx_sof    (fr_rx_sof),
    .fr_rx_eof    (fr_rx_eof),
    .fr_rx_link   (fr_rx_link),
    .fr_rx_valid  (fr_rx_valid),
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_TX_READ_LATENCY = 12'h008;
  localparam logic [11:0] REG_TX_PAYLOAD_FREE = 12'h00C;
  localparam logic [11:0] REG_RX_POOL_FREE    = 12'h010;
  localparam logic [11:0] REG_RX_BAD_HEADER   = 12'h014;
  localparam logic [11:0] REG_RX_NO_LINK      = 12'h018;
  localparam logic [11:0] REG_LINK_CFG        = 12'h100;
  localparam logic [11:0] REG_BUNDLE_CFG      = 12'h200;
  localparam logic [11:0] REG_BUNDLE_STATUS   = 12'h240;
  localparam logic [11:0] REG_COUNTERS        = 12'h400;

  localparam logic [31:0] ID_VALUE            = 32'h4D4C_5050;
  localparam int          MRRU_RESET          = 1500;
  localparam int          CHUNK_LIMIT_RESET   = 64;

  // CONFIG as the design reports it, with the link count read at start
  function automatic logic [31:0] config_value(int links);
    return {19'h0, 5'(BUNDLES), 1'b0, 7'(links)};
  endfunction

  function automatic logic [11:0] link_address(int link);
    return REG_LINK_CFG + 12'(4 * link);
  endfunction

  function automatic logic [11:0] bundle_address(int bundle);
    return REG_BUNDLE_CFG + 12'(4 * bundle);
  endfunction

  function automatic logic [11:0] status_address(int bundle);
    return REG_BUNDLE_STATUS + 12'(4 * bundle);
  endfunction

  function automatic logic [11:0] counter_address(int bundle, int index);
    return REG_COUNTERS + 12'(64 * bundle + 4 * index);
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name;
  int          link_count;
  event        test_start;
  bit          test_done;
  bit          verbose;
  int          seed;
  int          failures;
  bit          checks_on;
  bit          finished;
  int unsigned rng_state;
  longint      core_cycle;

  rx_model     rx;
  tx_model     tx;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += value[i];
    return count;
  endfunction

  function automatic bit keep_form(logic [7:0] keep);
    return keep != 8'h00 && ((keep & (keep + 8'h01)) == 8'h00);
  endfunction

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic axil_cycles(int count);
    repeat (count)
      @(posedge clk_axil);
  endtask

  task automatic fr_cycles(int count);
    repeat (count)
      @(posedge clk_fr);
  endtask

  // ==========================================================================
  // Reset windows and port checks in reset
  // ==========================================================================

  logic core_reset_at_core;
  logic core_reset_at_axil;
  logic core_reset_at_fr;
  logic axil_reset_at_axil;
  logic fr_reset_at_fr;

  reset_window #(.FALL_EDGES(8)) u_core_at_core (.clk(clk_core), .rst_n(rst_core_n), .enable(checks_on), .in_reset(core_reset_at_core));
  reset_window u_core_at_axil (.clk(clk_axil), .rst_n(rst_core_n), .enable(checks_on), .in_reset(core_reset_at_axil));
  reset_window u_core_at_fr   (.clk(clk_fr),   .rst_n(rst_core_n), .enable(checks_on), .in_reset(core_reset_at_fr));
  reset_window u_axil_at_axil (.clk(clk_axil), .rst_n(rst_axil_n), .enable(checks_on), .in_reset(axil_reset_at_axil));
  reset_window u_fr_at_fr     (.clk(clk_fr),   .rst_n(rst_fr_n),   .enable(checks_on), .in_reset(fr_reset_at_fr));

  always @(posedge clk_core) begin
    if (core_reset_at_core && tm_tx_tready !== 1'b0)
      fail("tm_tx_tready high while the core domain is in reset");
    if (core_reset_at_core && tm_rx_tvalid !== 1'b0)
      fail("tm_rx_tvalid high while the core domain is in reset");
  end

  always @(posedge clk_axil) begin
    if ((core_reset_at_axil || axil_reset_at_axil)
        && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
      fail("AXI4-Lite ready high while the core or AXI4-Lite domain is in reset");
  end

  always @(posedge clk_fr) begin
    if ((core_reset_at_fr || fr_reset_at_fr) && fr_rx_ready !== 1'b0)
      fail("fr_rx_ready high while a receive FIFO side is in reset");
    if ((core_reset_at_fr || fr_reset_at_fr) && fr_tx_valid !== 1'b0)
      fail("fr_tx_valid high while an egress FIFO side is in reset");
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Accesses are queued by tasks and run by a clocked process, because
  // non-blocking drives from a task are not kept apart from the design's
  // sampling edge by every simulator.
  class axil_access;
    bit          write;
    bit          read;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          delay;
    logic [31:0] read_data;
    bit          finished;
    bit          aborted;
  endclass

  axil_access axil_queue[$];
  axil_access axil_current;
  int         axil_order;
  int         axil_response_delay;
  bit         axil_address_done;
  bit         axil_data_done;
  bit         axil_response_done;
  bit         axil_read_address_done;
  bit         axil_read_done;
  int         axil_wait;
  int         axil_delay;

  function automatic void axil_idle();
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_arvalid <= 1'b0;
    axil_bready <= 1'b0;
    axil_rready <= 1'b0;
  endfunction

  function automatic void axil_start(axil_access access);
    axil_current = access;
    axil_address_done = !access.write;
    axil_data_done = !access.write;
    axil_response_done = !access.write;
    axil_read_address_done = !access.read;
    axil_read_done = !access.read;
    axil_wait = 0;
    axil_delay = access.delay;
    axil_awaddr <= access.address;
    axil_wdata <= access.data;
    axil_wstrb <= access.strobe;
    axil_araddr <= access.address;
    axil_awvalid <= access.write && access.order != 2;
    axil_wvalid <= access.write && access.order != 1;
    axil_arvalid <= access.read;
    axil_bready <= access.write && access.delay == 0;
    axil_rready <= access.read && access.delay == 0;
  endfunction

  function automatic void axil_step();
    axil_access access;
    access = axil_current;
    axil_wait++;
    if (axil_awvalid && axil_awready) begin
      axil_address_done = 1'b1;
      axil_awvalid <= 1'b0;
    end
    if (axil_wvalid && axil_wready) begin
      axil_data_done = 1'b1;
      axil_wvalid <= 1'b0;
    end
    if (axil_arvalid && axil_arready) begin
      axil_read_address_done = 1'b1;
      axil_arvalid <= 1'b0;
    end
    if (access.order == 1 && axil_address_done && !axil_data_done && !axil_wvalid)
      axil_wvalid <= 1'b1;
    if (access.order == 2 && axil_data_done && !axil_address_done && !axil_awvalid)
      axil_awvalid <= 1'b1;
    if (axil_bvalid && axil_bready) begin
      if (!(axil_address_done && axil_data_done))
        fail($sformatf("write response to 0x%03h before its address and data were taken", access.address));
      if (axil_bresp !== 2'b00)
        fail($sformatf("write to 0x%03h answered with response %0d", access.address, axil_bresp));
      axil_response_done = 1'b1;
      axil_bready <= 1'b0;
    end
    if (axil_rvalid && axil_rready) begin
      if (!axil_read_address_done)
        fail($sformatf("read data for 0x%03h before its address was taken", access.address));
      if (axil_rresp !== 2'b00)
        fail($sformatf("read of 0x%03h answered with response %0d", access.address, axil_rresp));
      access.read_data = axil_rdata;
      axil_read_done = 1'b1;
      axil_rready <= 1'b0;
    end
    if (axil_delay > 0)
      axil_delay--;
    if (axil_delay == 0 && access.write && !axil_response_done && axil_address_done && axil_data_done)
      axil_bready <= 1'b1;
    if (axil_delay == 0 && access.read && !axil_read_done && axil_read_address_done)
      axil_rready <= 1'b1;
    if (axil_response_done && axil_read_done) begin
      access.finished = 1'b1;
      axil_current = null;
    end else if (axil_wait > 4000) begin
      fail($sformatf("AXI4-Lite access to 0x%03h never completed", access.address));
      access.aborted = 1'b1;
      access.finished = 1'b1;
      axil_current = null;
      axil_idle();
    end
  endfunction

  always @(posedge clk_axil) begin
    if (rst_axil_n !== 1'b1) begin
      if (axil_current != null) begin
        axil_current.aborted = 1'b1;
        axil_current.finished = 1'b1;
        axil_current = null;
      end
      axil_idle();
    end else begin
      if (axil_current != null)
        axil_step();
      if (axil_current == null) begin
        if (axil_queue.size() > 0)
          axil_start(axil_queue.pop_front());
        else
          axil_idle();
      end
    end
  end

  task automatic axil_run(axil_access access);
    access.order = axil_order;
    access.delay = axil_response_delay;
    axil_queue.push_back(access);
    while (!access.finished)
      @(posedge clk_axil);
  endtask

  // returns 0 if an AXI4-Lite reset cut the access
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output bit done);
    axil_access access;
    access = new();
    access.write = 1'b1;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    axil_run(access);
    done = !access.aborted;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    axil_access access;
    access = new();
    access.read = 1'b1;
    access.address = address;
    axil_run(access);
    data = access.read_data;
    done = !access.aborted;
  endtask

  // write with AW, W and AR offered in the same cycle
  task automatic write_read_together(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    axil_access access;
    access = new();
    access.write = 1'b1;
    access.read = 1'b1;
    access.address = address;
    access.data = data;
    access.strobe = 4'hF;
    axil_run(access);
    read_data = access.read_data;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    bit done;
    axil_write(address, data, 4'hF, done);
    if (!done)
      fail($sformatf("write to 0x%03h was cut", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, done);
    if (!done)
      fail($sformatf("read of 0x%03h was cut", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Reads queued together, so that each address goes out in the cycle that
  // takes the response before it, a cycle sooner than from read_reg.
  task automatic read_regs(input logic [11:0] addresses[$], output logic [31:0] values[$]);
    axil_access access;
    axil_access accesses[$];
    foreach (addresses[i]) begin
      access = new();
      access.read = 1'b1;
      access.address = addresses[i];
      access.order = axil_order;
      access.delay = axil_response_delay;
      accesses.push_back(access);
      axil_queue.push_back(access);
    end
    values.delete();
    foreach (accesses[i]) begin
      while (!accesses[i].finished)
        @(posedge clk_axil);
      if (accesses[i].aborted)
        fail($sformatf("read of 0x%03h was cut", accesses[i].address));
      values.push_back(accesses[i].read_data);
    end
  endtask

  task automatic expect_regs(input logic [11:0] addresses[$], input logic [31:0] expected[$], input string what);
    logic [31:0] values[$];
    read_regs(addresses, values);
    foreach (values[i])
      if (values[i] !== expected[i])
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addresses[i], values[i], expected[i]));
  endtask

  // ==========================================================================
  // Configuration shadow
  // ==========================================================================

  bit cfg_enable[LINK_NUMBERS];
  int cfg_bundle[LINK_NUMBERS];
  int cfg_rate[LINK_NUMBERS];
  int cfg_mrru[BUNDLES];
  int cfg_limit[BUNDLES];

  function automatic void shadow_reset();
    for (int l = 0; l < LINK_NUMBERS; l++) begin
      cfg_enable[l] = 1'b0;
      cfg_bundle[l] = 0;
      cfg_rate[l] = 0;
    end
    for (int b = 0; b < BUNDLES; b++) begin
      cfg_mrru[b] = MRRU_RESET;
      cfg_limit[b] = CHUNK_LIMIT_RESET;
    end
  endfunction

  function automatic int active_links(int bundle);
    int count;
    count = 0;
    for (int l = 0; l < LINK_NUMBERS; l++)
      if (cfg_enable[l] && cfg_bundle[l] == bundle)
        count++;
    return count;
  endfunction

  task automatic set_link(int link, bit enable, int bundle, int rate);
    write_reg(link_address(link), {22'h0, 2'(rate), 4'(bundle), 3'h0, enable});
    cfg_enable[link] = enable;
    cfg_bundle[link] = bundle;
    cfg_rate[link] = rate;
    rx.set_link(link, enable, bundle);
    if (enable)
      tx.allowed[link][bundle] = 1'b1;
  endtask

  task automatic set_bundle(int bundle, int mrru, int limit);
    write_reg(bundle_address(bundle), {7'h0, 9'(limit), 2'h0, 14'(mrru)});
    cfg_mrru[bundle] = mrru < 64 ? 64 : mrru;
    cfg_limit[bundle] = limit > 256 ? 256 : limit;
    rx.mrru[bundle] = cfg_mrru[bundle];
    rx.chunk_limit[bundle] = cfg_limit[bundle];
  endtask

  // consecutive links, a group of per_bundle to each bundle
  task automatic map_links(int first, int last, int per_bundle, int first_bundle);
    for (int l = first; l <= last; l++)
      set_link(l, 1'b1, first_bundle + (l - first) / per_bundle, 0);
  endtask

  // ==========================================================================
  // Traffic manager, transmit side
  // ==========================================================================

  packet  tm_tx_queue[$];
  packet  tm_tx_packet;
  bit     tm_tx_busy;
  int     tm_tx_index;
  int     tm_tx_gap_percent;
  bit     tm_tx_pause;
  bit     tm_tx_optional;
  bit     tm_tx_share_known;
  int     tm_tx_serial[BUNDLES];
  longint tx_count[BUNDLES][COUNTERS];
  longint tm_tx_packets_total;

  function automatic packet make_tx_packet(int bundle, int length);
    packet item;
    item = new();
    item.bundle = bundle;
    item.serial = tm_tx_serial[bundle];
    tm_tx_serial[bundle]++;
    for (int i = 0; i < length; i++)
      item.data.push_back(pattern_byte(bundle, item.serial, i));
    return item;
  endfunction

  function automatic void tm_send(int bundle, int length);
    tm_tx_queue.push_back(make_tx_packet(bundle, length));
  endfunction

  function automatic bit tm_tx_holds(int bundle);
    foreach (tm_tx_queue[i])
      if (tm_tx_queue[i].bundle == bundle)
        return 1'b1;
    if (tm_tx_busy)
      return tm_tx_packet.bundle == bundle;
    return 1'b0;
  endfunction

  // What the specification predicts for a packet accepted whole
  function automatic void tx_accepted(packet item);
    int bundle;
    int length;
    int active;
    bundle = item.bundle;
    length = item.data.size();
    active = active_links(bundle);
    tx_count[bundle][TX_PACKETS]++;
    tm_tx_packets_total++;
    if (length > cfg_mrru[bundle] || length > PAYLOAD_BYTES) begin
      tx_count[bundle][TX_DROP_SIZE]++;
    end else if (active == 0 && !tm_tx_optional) begin
      tx_count[bundle][TX_DROP_NOLINK]++;
    end else begin
      item.share = share_of(length, active);
      item.share_known = tm_tx_share_known;
      item.optional |= tm_tx_optional;
      tx.expect_packet(item);
    end
  endfunction

  function automatic void tm_tx_drive();
    int remaining;
    logic [63:0] data;
    remaining = tm_tx_packet.data.size() - tm_tx_index;
    data = '0;
    for (int i = 0; i < 8; i++)
      if (i < remaining)
        data[8 * i +: 8] = tm_tx_packet.data[tm_tx_index + i];
    tm_tx_tdata <= data;
    tm_tx_tkeep <= remaining >= 8 ? 8'hFF : 8'((1 << remaining) - 1);
    tm_tx_tlast <= remaining <= 8;
    tm_tx_tuser <= 4'(tm_tx_packet.bundle);
    tm_tx_tvalid <= 1'b1;
  endfunction

  always @(posedge clk_core) begin
    bit start;
    if (tm_tx_tvalid === 1'b1 && tm_tx_tready === 1'b1 && rst_core_n === 1'b1 && tm_tx_busy) begin
      tm_tx_index += 8;
      if (tm_tx_index >= tm_tx_packet.data.size()) begin
        tx_accepted(tm_tx_packet);
        tm_tx_busy = 1'b0;
      end
    end
    // the traffic manager restarts a packet cut by a core reset
    if (rst_core_n !== 1'b1 && tm_tx_busy && tm_tx_index > 0)
      tm_tx_busy = 1'b0;
    start = !tm_tx_busy && tm_tx_queue.size() > 0 && !tm_tx_pause;
    if (start && tm_tx_gap_percent > 0)
      start = !chance(tm_tx_gap_percent);
    if (start) begin
      tm_tx_packet = tm_tx_queue.pop_front();
      tm_tx_index = 0;
      tm_tx_busy = 1'b1;
    end
    if (tm_tx_busy) begin
      tm_tx_drive();
    end else begin
      tm_tx_tvalid <= 1'b0;
      tm_tx_tlast <= 1'b0;
      tm_tx_tkeep <= 8'h00;
      tm_tx_tdata <= '0;
      tm_tx_tuser <= 4'h0;
    end
  end

  // ==========================================================================
  // Framer, transmit side
  // ==========================================================================

  fragment fr_tx_open[LINK_NUMBERS];
  int      fr_tx_ready_percent;
  bit      fr_tx_hold;
  bit      fr_tx_stalled;
  logic [81:0] fr_tx_last_beat;
  longint  fr_tx_beats;

  // links of the fragments as they start on fr_tx_, and the count of them
  // after which the framer holds off
  bit      schedule_record;
  int      schedule_seen[$];
  int      schedule_hold_after;

  function automatic void fr_tx_beat();
    int link;
    fragment item;
    link = fr_tx_link[5:0];
    if (fr_tx_link[7:6] != 2'b00)
      fail($sformatf("fr_tx_link 0x%02h has its upper bits set", fr_tx_link));
    if (fr_tx_sof) begin
      if (fr_tx_open[link] != null)
        fail($sformatf("link %0d starts a fragment inside another", link));
      item = new();
      item.link = link;
      for (int i = 0; i < 8; i++)
        item.header[i] = fr_tx_data[8 * i +: 8];
      if (fr_tx_keep !== 8'hFF)
        fail($sformatf("link %0d header beat with keep 0x%02h", link, fr_tx_keep));
      if (item.header[0] != 8'hFF || item.header[1] != 8'h03 || item.header[2] != 8'h00 || item.header[3] != 8'h3D)
        fail($sformatf("link %0d header bytes %02h %02h %02h %02h", link,
                       item.header[0], item.header[1], item.header[2], item.header[3]));
      if ((item.header[4] & 8'h3F) != 0)
        fail($sformatf("link %0d flag byte 0x%02h has low bits set", link, item.header[4]));
      item.first = item.header[4][7];
      item.last = item.header[4][6];
      item.sequence_number = {item.header[5], item.header[6], item.header[7]};
      if (schedule_record) begin
        schedule_seen.push_back(link);
        if (schedule_seen.size() == schedule_hold_after)
          fr_tx_hold = 1'b1;
      end
      if (fr_tx_eof)
        fail($sformatf("link %0d fragment with no payload", link));
      else
        fr_tx_open[link] = item;
      return;
    end
    item = fr_tx_open[link];
    if (item == null) begin
      fail($sformatf("link %0d payload beat outside a fragment", link));
      return;
    end
    if (!keep_form(fr_tx_keep) || (!fr_tx_eof && fr_tx_keep !== 8'hFF))
      fail($sformatf("link %0d payload beat with keep 0x%02h", link, fr_tx_keep));
    for (int i = 0; i < 8; i++)
      if (fr_tx_keep[i])
        item.data.push_back(fr_tx_data[8 * i +: 8]);
    if (fr_tx_eof) begin
      fr_tx_open[link] = null;
      if (verbose)
        note($sformatf("fr_tx_ link %0d sequence %0d B %0d E %0d bytes %0d", link, item.sequence_number, item.first, item.last, item.data.size()));
      tx.arrive(item);
    end
  endfunction

  always @(posedge clk_fr) begin
    if (checks_on && rst_fr_n === 1'b1 && rst_core_n === 1'b1) begin
      if (fr_tx_stalled && (fr_tx_valid !== 1'b1 || {fr_tx_data, fr_tx_keep, fr_tx_sof, fr_tx_eof, fr_tx_link} !== fr_tx_last_beat))
        fail("fr_tx_ beat changed or withdrawn before it passed");
      if (fr_tx_valid === 1'b1 && fr_tx_ready === 1'b1) begin
        fr_tx_beats++;
        fr_tx_beat();
      end
    end
    fr_tx_stalled <= fr_tx_valid === 1'b1 && fr_tx_ready !== 1'b1;
    fr_tx_last_beat <= {fr_tx_data, fr_tx_keep, fr_tx_sof, fr_tx_eof, fr_tx_link};
    // a fragment cut by either reset never completes on the line
    if (rst_fr_n !== 1'b1 || rst_core_n !== 1'b1) begin
      for (int l = 0; l < LINK_NUMBERS; l++)
        fr_tx_open[l] = null;
    end
    fr_tx_ready <= !fr_tx_hold && chance(fr_tx_ready_percent);
  end

  // ==========================================================================
  // Framer, receive side (far end)
  // ==========================================================================

  fragment far_queue[$];
  fragment far_item;
  bit      far_busy;
  int      far_beat;
  bit      far_pause;
  int      far_gap_percent;
  bit      far_alternate;
  int      far_sequence[BUNDLES];
  int      far_turn[BUNDLES];
  int      far_links[BUNDLES][$];

  function automatic fragment far_fragment(int link, int sequence_number, bit first, bit last, int length);
    fragment item;
    item = new();
    item.link = link;
    item.sequence_number = sequence_number & SEQ_MASK;
    item.first = first;
    item.last = last;
    item.header_ok = 1'b1;
    item.header[0] = 8'hFF;
    item.header[1] = 8'h03;
    item.header[2] = 8'h00;
    item.header[3] = 8'h3D;
    item.header[4] = {first, last, 6'h0};
    item.header[5] = item.sequence_number[23:16];
    item.header[6] = item.sequence_number[15:8];
    item.header[7] = item.sequence_number[7:0];
    for (int i = 0; i < length; i++)
      item.data.push_back(8'(random32()));
    return item;
  endfunction

  // Cuts a packet into pieces of the given size on the bundle's far-end links
  // in turn, and returns the fragments without sending them.
  typedef fragment fragment_list[$];

  function automatic fragment_list far_cut(int bundle, int length, int piece);
    fragment_list pieces;
    int offset;
    int size;
    int link;
    offset = 0;
    while (offset < length) begin
      size = (length - offset) > piece ? piece : (length - offset);
      link = far_links[bundle][far_turn[bundle] % far_links[bundle].size()];
      far_turn[bundle]++;
      pieces.push_back(far_fragment(link, far_sequence[bundle], offset == 0, offset + size >= length, size));
      pieces[$].bundle = bundle;
      far_sequence[bundle] = (far_sequence[bundle] + 1) & SEQ_MASK;
      offset += size;
    end
    return pieces;
  endfunction

  function automatic void far_send(int bundle, int length, int piece);
    fragment_list pieces;
    pieces = far_cut(bundle, length, piece);
    foreach (pieces[i])
      far_queue.push_back(pieces[i]);
  endfunction

  function automatic void far_links_from_shadow();
    for (int b = 0; b < BUNDLES; b++)
      far_links[b].delete();
    for (int l = 0; l < LINK_NUMBERS; l++)
      if (cfg_enable[l])
        far_links[cfg_bundle[l]].push_back(l);
  endfunction

  function automatic void far_drive();
    int payload_beats;
    int remaining;
    logic [63:0] data;
    if (far_item.stray) begin
      data = '0;
      foreach (far_item.data[i])
        if (i < 8)
          data[8 * i +: 8] = far_item.data[i];
      fr_rx_data <= data;
      fr_rx_keep <= 8'hFF;
      fr_rx_sof <= 1'b0;
      fr_rx_eof <= 1'b1;
      fr_rx_link <= 8'(far_item.link);
      fr_rx_valid <= 1'b1;
      return;
    end
    payload_beats = (far_item.data.size() + 7) / 8;
    data = '0;
    if (far_beat == 0) begin
      for (int i = 0; i < 8; i++)
        data[8 * i +: 8] = far_item.header[i];
      fr_rx_keep <= 8'hFF;
    end else begin
      remaining = far_item.data.size() - 8 * (far_beat - 1);
      for (int i = 0; i < 8; i++)
        if (i < remaining)
          data[8 * i +: 8] = far_item.data[8 * (far_beat - 1) + i];
      fr_rx_keep <= remaining >= 8 ? 8'hFF : 8'((1 << remaining) - 1);
    end
    fr_rx_data <= data;
    fr_rx_sof <= far_beat == 0;
    fr_rx_eof <= far_beat == payload_beats;
    fr_rx_link <= 8'(far_item.link);
    fr_rx_valid <= 1'b1;
  endfunction

  always @(posedge clk_fr) begin
    bit accepted;
    bit last_beat;
    bit cut;
    bit start;
    accepted = fr_rx_valid === 1'b1 && fr_rx_ready === 1'b1 && far_busy;
    last_beat = far_busy && (far_item.stray || far_beat == (far_item.data.size() + 7) / 8);
    // the framer restarts a fragment that a receive FIFO reset cut
    cut = (rst_fr_n !== 1'b1 || rst_core_n !== 1'b1) && far_busy && (far_beat > 0 || accepted);
    if (accepted && last_beat) begin
      far_busy = 1'b0;
    end else if (accepted) begin
      far_beat = far_beat + 1;
    end
    if (cut)
      far_busy = 1'b0;
    start = !far_busy && far_queue.size() > 0 && !far_pause && rst_fr_n === 1'b1;
    if (start && far_gap_percent > 0)
      start = !chance(far_gap_percent);
    if (start) begin
      far_item = far_queue.pop_front();
      far_beat = 0;
      far_busy = 1'b1;
    end
    // with far_alternate, valid drops for a cycle after every beat
    if (far_busy && rst_fr_n === 1'b1 && !(far_alternate && accepted)) begin
      far_drive();
    end else begin
      fr_rx_valid <= 1'b0;
      fr_rx_sof <= 1'b0;
      fr_rx_eof <= 1'b0;
      fr_rx_keep <= 8'h00;
      fr_rx_data <= '0;
      fr_rx_link <= 8'h00;
    end
  end

  // ==========================================================================
  // Receive monitor at fr_rx_
  // ==========================================================================

  fragment rx_open;
  fragment rx_recent[$];
  longint  fr_rx_beats;
  longint  rx_fragments_accepted;

  function automatic void rx_monitor_beat();
    fragment item;
    if (fr_rx_sof) begin
      item = new();
      item.link = fr_rx_link[5:0];
      for (int i = 0; i < 8; i++)
        item.header[i] = fr_rx_data[8 * i +: 8];
      item.header_ok = item.header[0] == 8'hFF && item.header[1] == 8'h03
                       && item.header[2] == 8'h00 && item.header[3] == 8'h3D;
      item.first = item.header[4][7];
      item.last = item.header[4][6];
      item.sequence_number = {item.header[5], item.header[6], item.header[7]};
      rx_open = item;
    end else if (rx_open == null) begin
      item = new();
      item.link = fr_rx_link[5:0];
      item.stray = 1'b1;
      rx_fragments_accepted++;
      rx.arrive(item);
      return;
    end else begin
      for (int i = 0; i < 8; i++)
        if (fr_rx_keep[i])
          rx_open.data.push_back(fr_rx_data[8 * i +: 8]);
    end
    if (fr_rx_eof) begin
      rx_fragments_accepted++;
      if (verbose)
        note($sformatf("fr_rx_ link %0d sequence %0d B %0d E %0d bytes %0d", rx_open.link, rx_open.sequence_number, rx_open.first, rx_open.last, rx_open.data.size()));
      rx_recent.push_back(rx_open);
      if (rx_recent.size() > 32)
        void'(rx_recent.pop_front());
      rx.arrive(rx_open);
      rx_open = null;
    end
  endfunction

  always @(posedge clk_fr) begin
    if (checks_on && rst_fr_n === 1'b1 && rst_core_n === 1'b1 && fr_rx_valid === 1'b1 && fr_rx_ready === 1'b1) begin
      fr_rx_beats++;
      rx_monitor_beat();
    end
    if (rst_fr_n !== 1'b1 || rst_core_n !== 1'b1)
      rx_open = null;
  end

  // ==========================================================================
  // Traffic manager, receive side
  // ==========================================================================

  int     tm_rx_ready_percent;
  int     tm_rx_toggle;
  longint tm_rx_beats;
  bit     tm_rx_hold;
  bit     tm_rx_in_packet;
  int     tm_rx_bundle;
  int     tm_rx_gaps;
  byte unsigned tm_rx_bytes[$];
  longint tm_rx_packets[BUNDLES];
  longint tm_rx_skipped;
  bit     rx_order_check;

  function automatic void tm_rx_complete();
    packet candidate;
    while (rx.released[tm_rx_bundle].size() > 0) begin
      candidate = rx.released[tm_rx_bundle].pop_front();
      if (same_bytes(candidate.data, tm_rx_bytes)) begin
        tm_rx_packets[tm_rx_bundle]++;
        if (tm_rx_gaps > candidate.odd_fragments)
          fail($sformatf("tm_rx_ bundle %0d packet of %0d bytes paused %0d cycles with %0d fragments of odd length",
                         tm_rx_bundle, tm_rx_bytes.size(), tm_rx_gaps, candidate.odd_fragments));
        return;
      end
      if (!candidate.optional) begin
        fail($sformatf("tm_rx_ bundle %0d packet of %0d bytes differs from the expected %0d bytes",
                       tm_rx_bundle, tm_rx_bytes.size(), candidate.data.size()));
        return;
      end
      tm_rx_skipped++;
    end
    fail($sformatf("tm_rx_ bundle %0d packet of %0d bytes was not expected", tm_rx_bundle, tm_rx_bytes.size()));
  endfunction

  always @(posedge clk_core) begin
    if (checks_on && rst_core_n === 1'b1) begin
      // tvalid may pause inside a packet only behind odd-length fragments
      if (tm_rx_in_packet && tm_rx_tvalid !== 1'b1)
        tm_rx_gaps++;
      if (tm_rx_tvalid === 1'b1 && tm_rx_tready === 1'b1) begin
        tm_rx_beats++;
        if (!tm_rx_in_packet) begin
          tm_rx_bundle = tm_rx_tuser;
          tm_rx_gaps = 0;
          tm_rx_bytes.delete();
          // No partial packet: a packet may start only when every one of its
          // fragments has passed fr_rx_, which the model has then released.
          assert (rx.released[tm_rx_bundle].size() > 0)
          else fail($sformatf("tm_rx_ bundle %0d starts a packet that is not complete", tm_rx_bundle));
          if (rx_order_check && tm_rx_bundle != rx.next_release())
            fail($sformatf("tm_rx_ packet of bundle %0d after one of bundle %0d, the round gives bundle %0d",
                           tm_rx_bundle, rx.release_last, rx.next_release()));
          rx.release_last = tm_rx_bundle;
        end else if (tm_rx_tuser != tm_rx_bundle) begin
          fail("tm_rx_tuser changed inside a packet");
        end
        if (!keep_form(tm_rx_tkeep) || (!tm_rx_tlast && tm_rx_tkeep !== 8'hFF))
          fail($sformatf("tm_rx_tkeep 0x%02h", tm_rx_tkeep));
        for (int i = 0; i < 8; i++)
          if (tm_rx_tkeep[i])
            tm_rx_bytes.push_back(tm_rx_tdata[8 * i +: 8]);
        tm_rx_in_packet = !tm_rx_tlast;
        if (tm_rx_tlast)
          tm_rx_complete();
      end
    end
    if (rst_core_n !== 1'b1)
      tm_rx_in_packet = 1'b0;
    if (tm_rx_toggle > 0)
      tm_rx_tready <= !tm_rx_hold && (core_cycle / tm_rx_toggle) % 2 == 0;
    else
      tm_rx_tready <= !tm_rx_hold && chance(tm_rx_ready_percent);
  end

  // model errors are reported as they appear
  always @(posedge clk_core) begin
    while (tx.errors.size() > 0)
      fail(tx.errors.pop_front());
    while (rx.errors.size() > 0)
      fail(rx.errors.pop_front());
  end

  // ==========================================================================
  // Throughput window
  // ==========================================================================

  localparam int WINDOW_FR_CYCLES = 78125;

  bit     window_open;
  int     window_cycles;
  longint window_tx_bytes;
  longint window_rx_bytes;

  always @(posedge clk_fr) begin
    if (window_open) begin
      window_cycles++;
      if (fr_tx_valid === 1'b1 && fr_tx_ready === 1'b1)
        window_tx_bytes += popcount8(fr_tx_keep);
      if (fr_rx_valid === 1'b1 && fr_rx_ready === 1'b1)
        window_rx_bytes += popcount8(fr_rx_keep);
      if (window_cycles >= WINDOW_FR_CYCLES)
        window_open = 1'b0;
    end
  end

  // ==========================================================================
  // Port-to-port latency
  // ==========================================================================

  latency_monitor u_latency (.*);

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // The pins are pulsed high once before the reset proper, so that every
  // reset synchronizer output falls again even in a simulator that starts
  // at zero instead of unknown. Each pin is first held low for longer than
  // the shortest pulse that the specification allows.
  task automatic reset_all();
    core_cycles(10);
    #(1.1ns);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    rst_fr_n = 1'b1;
    core_cycles(8);
    #(1.1ns);
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    rst_fr_n = 1'b0;
    core_cycles(16);
    #(1.1ns);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    rst_fr_n = 1'b1;
    core_cycles(16);
    checks_on = 1'b1;
  endtask

  // configuration and both models back to their reset state
  function automatic void forget_state();
    shadow_reset();
    rx.reset();
    tx.reset();
    for (int b = 0; b < BUNDLES; b++) begin
      for (int k = 0; k < COUNTERS; k++)
        tx_count[b][k] = 0;
    end
  endfunction

  // The drain waits run in one process of their own, and the tasks only
  // hand it a request. Every call of a waiting task is expanded in place in
  // the compiled bench, which this keeps small.
  bit    drain_request;
  bit    drain_rx;
  int    drain_limit;
  string drain_what;

  task automatic wait_tx_drained(int limit_cycles, string what);
    drain_rx = 1'b0;
    drain_limit = limit_cycles;
    drain_what = what;
    drain_request = 1'b1;
    wait (!drain_request);
  endtask

  task automatic wait_rx_drained(int limit_cycles, string what);
    drain_rx = 1'b1;
    drain_limit = limit_cycles;
    drain_what = what;
    drain_request = 1'b1;
    wait (!drain_request);
  endtask

  function automatic bit tx_busy();
    if (tm_tx_queue.size() > 0 || tm_tx_busy)
      return 1'b1;
    for (int b = 0; b < BUNDLES; b++)
      if (tx.outstanding(b) > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit rx_busy();
    if (far_queue.size() > 0 || far_busy)
      return 1'b1;
    for (int b = 0; b < BUNDLES; b++)
      if (rx.released[b].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int waited;
    bit busy;
    drain_request = 1'b0;
    forever begin
      wait (drain_request);
      waited = 0;
      do begin
        core_cycles(64);
        waited += 64;
        busy = drain_rx ? rx_busy() : tx_busy();
      end while (busy && waited < drain_limit);
      if (busy && !drain_rx) begin
        for (int b = 0; b < BUNDLES; b++)
          if (tx.outstanding(b) > 0)
            note($sformatf("bundle %0d: %0d transmit packets outstanding, next sequence %0d, %0d pending",
                           b, tx.outstanding(b), tx.next_sequence[b], tx.pending[b].size()));
        fail($sformatf("%s: transmit traffic did not drain", drain_what));
      end
      if (busy && drain_rx) begin
        for (int b = 0; b < BUNDLES; b++)
          if (rx.released[b].size() > 0) begin
            logic [31:0] status;
            logic [31:0] counts[COUNTERS];
            read_reg(status_address(b), status);
            for (int k = RX_FRAGMENTS; k < COUNTERS; k++)
              read_reg(counter_address(b, k), counts[k]);
            note($sformatf("bundle %0d: %0d received packets still expected, model head %0d in state %0d",
                           b, rx.released[b].size(), rx.head[b], rx.state[b]));
            note($sformatf("bundle %0d: status 0x%08h, fragments %0d packets %0d lost %0d arrival drops %0d discards %0d over MRRU %0d",
                           b, status, counts[RX_FRAGMENTS], counts[RX_PACKETS], counts[RX_LOST],
                           counts[RX_DROP_ARRIVAL], counts[RX_DISCARD], counts[RX_DROP_MRRU]));
            note($sformatf("bundle %0d: model fragments %0d packets %0d lost %0d arrival drops %0d discards %0d",
                           b, rx.counter[b][RX_FRAGMENTS], rx.counter[b][RX_PACKETS], rx.counter[b][RX_LOST],
                           rx.counter[b][RX_DROP_ARRIVAL], rx.counter[b][RX_DISCARD]));
          end
        fail($sformatf("%s: received packets did not all leave on tm_rx_", drain_what));
      end
      drain_request = 1'b0;
    end
  end

  task automatic drain_all(string what);
    wait_tx_drained(200000, what);
    wait_rx_drained(200000, what);
    core_cycles(200);
  endtask

  // Counter check against both models. Loose counters may differ where the
  // outcome depends on timing that the specification leaves free.
  function automatic bit quiet_bundle(int bundle);
    if (active_links(bundle) > 0 || tx.fragments_seen[bundle] != 0)
      return 1'b0;
    for (int k = 0; k < COUNTERS; k++)
      if (tx_count[bundle][k] != 0 || rx.counter[bundle][k] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Bundles with no link and no expected count are left to the sweep at the
  // end of the run, which keeps the checks in mid-test short.
  task automatic check_counters(string what, bit loose_rx, bit loose_tx);
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    int          bundles[$];
    int          kinds[$];
    logic [31:0] value;
    longint      expected;
    int          b;
    int          k;
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      if (quiet_bundle(bundle))
        continue;
      for (int kind = 0; kind < COUNTERS; kind++) begin
        if (kind <= TX_DROP_RESET ? loose_tx : loose_rx)
          continue;
        addresses.push_back(counter_address(bundle, kind));
        bundles.push_back(bundle);
        kinds.push_back(kind);
      end
    end
    read_regs(addresses, values);

    foreach (values[i]) begin
      b = bundles[i];
      k = kinds[i];
      value = values[i];
      if (k <= TX_DROP_RESET) begin
        expected = k == TX_FRAGMENTS ? tx.fragments_seen[b] : tx_count[b][k];
        // packets dropped for size may or may not count as accepted whole
        if (k == TX_PACKETS && value != 32'(expected) && value == 32'(expected - tx_count[b][TX_DROP_SIZE]))
          continue;
      end else begin
        expected = rx.counter[b][k];
      end
      if (value != 32'(expected))
        fail($sformatf("%s: bundle %0d counter %0d reads %0d, expected %0d", what, b, k, value, expected));
    end
    if (!loose_rx) begin
      expect_reg(REG_RX_BAD_HEADER, 32'(rx.bad_header), {what, ": RX_BAD_HEADER"});
      expect_reg(REG_RX_NO_LINK, 32'(rx.no_link), {what, ": RX_NO_LINK"});
    end
  endtask

  task automatic check_quiet_counters();
    logic [11:0] addresses[$];
    logic [31:0] zeros[$];
    for (int b = 0; b < BUNDLES; b++) begin
      if (!quiet_bundle(b))
        continue;
      addresses.delete();
      zeros.delete();
      for (int k = 0; k < COUNTERS; k++) begin
        addresses.push_back(counter_address(b, k));
        zeros.push_back(0);
      end
      expect_regs(addresses, zeros, $sformatf("quiet bundle %0d", b));
    end
  endtask

  task automatic check_idle_state(string what);
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] value;
    expect_reg(REG_TX_PAYLOAD_FREE, PAYLOAD_WORDS, {what, ": TX_PAYLOAD_FREE after drain"});
    expect_reg(REG_RX_POOL_FREE, 32'(rx.pool_free), {what, ": RX_POOL_FREE after drain"});
    for (int b = 0; b < BUNDLES; b++)
      addresses.push_back(status_address(b));
    read_regs(addresses, values);
    for (int b = 0; b < BUNDLES; b++) begin
      value = values[b];
      if (value[6:0] != 7'(active_links(b)) || value[9:8] != 2'(rx.state[b]))
        fail($sformatf("%s: BUNDLE_STATUS[%0d] reads 0x%08h, expected %0d links in state %0d",
                       what, b, value, active_links(b), rx.state[b]));
    end
  endtask

  // The member-link count comes from CONFIG, so that every test runs at any
  // legal value of the design's parameter.
  task automatic read_link_count();
    logic [31:0] value;
    read_reg(REG_CONFIG, value);
    link_count = int'(value[6:0]);
    note($sformatf("CONFIG reads 0x%08h, %0d member links", value, link_count));
    if (link_count < 24 || link_count > LINK_NUMBERS || value != config_value(link_count))
      fail($sformatf("CONFIG reads 0x%08h, expected 24 to 64 links and 16 bundles", value));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "mlppp_tests.svh"

  // ==========================================================================
  // Start, dispatch and watchdog
  // ==========================================================================

  initial begin
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    rst_fr_n = 1'b0;
    tm_tx_tdata = '0;
    tm_tx_tkeep = '0;
    tm_tx_tlast = 1'b0;
    tm_tx_tuser = '0;
    tm_tx_tvalid = 1'b0;
    tm_rx_tready = 1'b0;
    fr_tx_ready = 1'b0;
    fr_rx_data = '0;
    fr_rx_keep = '0;
    fr_rx_sof = 1'b0;
    fr_rx_eof = 1'b0;
    fr_rx_link = '0;
    fr_rx_valid = 1'b0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    failures = 0;
    checks_on = 1'b0;
    finished = 1'b0;
    test_done = 1'b0;
    core_cycle = 0;
    axil_current = null;
    axil_order = 0;
    axil_response_delay = 0;
    tm_tx_packet = null;
    tm_tx_busy = 1'b0;
    tm_tx_index = 0;
    tm_tx_gap_percent = 0;
    tm_tx_pause = 1'b0;
    tm_tx_optional = 1'b0;
    tm_tx_share_known = 1'b1;
    tm_tx_packets_total = 0;
    fr_tx_ready_percent = 100;
    fr_tx_hold = 1'b0;
    fr_tx_stalled = 1'b0;
    fr_tx_last_beat = '0;
    fr_tx_beats = 0;
    schedule_record = 1'b0;
    schedule_hold_after = 0;
    far_item = null;
    far_busy = 1'b0;
    far_beat = 0;
    far_pause = 1'b0;
    far_gap_percent = 0;
    far_alternate = 1'b0;
    rx_open = null;
    fr_rx_beats = 0;
    rx_fragments_accepted = 0;
    tm_rx_ready_percent = 100;
    tm_rx_hold = 1'b0;
    tm_rx_in_packet = 1'b0;
    tm_rx_bundle = 0;
    tm_rx_skipped = 0;
    tm_rx_toggle = 0;
    tm_rx_beats = 0;
    rx_order_check = 1'b0;
    window_open = 1'b0;
    window_cycles = 0;
    window_tx_bytes = 0;
    window_rx_bytes = 0;
    for (int l = 0; l < LINK_NUMBERS; l++)
      fr_tx_open[l] = null;
    for (int b = 0; b < BUNDLES; b++) begin
      tm_tx_serial[b] = 0;
      far_sequence[b] = 0;
      far_turn[b] = 0;
      tm_rx_packets[b] = 0;
    end
    rx = new();
    tx = new();
    forget_state();

    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ns = CORE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", period_ns));
    note($sformatf("test %s, seed %0d, core period %f ns", test_name, seed, period_ns));
    if (period_ns != CORE_PERIOD_NS)
      fail($sformatf("+period_ns=%f, but the bench runs the core clock at %f ns", period_ns, CORE_PERIOD_NS));

    reset_all();
    read_link_count();

    if (!(test_name inside {"workload", "registers", "reset_core", "reset_axil", "reset_fr", "rx_loss",
                            "rx_pool", "tx_drops", "tx_balance", "config", "counterexamples",
                            "reset_ports", "rx_hunting", "rx_minimum"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    -> test_start;
    wait (test_done);
    check_quiet_counters();

    core_cycles(20);
    finished = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // Each test runs in a process of its own. The simulator compiles every
  // process into one function, and a single function holding all the tests
  // takes minutes to compile.
  initial begin @(test_start); if (test_name == "workload")        begin test_workload();        test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "registers")       begin test_registers();       test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "reset_core")      begin test_reset_core(); test_reset_ports(); test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "reset_axil")      begin test_reset_axil();      test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "reset_fr")        begin test_reset_fr();        test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "rx_loss")         begin test_rx_loss();         test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "rx_pool")         begin test_rx_pool();         test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "tx_drops")        begin test_tx_drops();        test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "tx_balance")      begin test_tx_balance();      test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "config")          begin test_config();          test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "counterexamples") begin test_counterexamples(); test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "reset_ports")     begin test_reset_ports();     test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "rx_hunting")      begin test_rx_hunting(); test_rx_minimum(); test_done = 1'b1; end end
  initial begin @(test_start); if (test_name == "rx_minimum")      begin test_rx_minimum();      test_done = 1'b1; end end

  initial begin
    longint limit_us;
    limit_us = 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    repeat (limit_us)
      #(1us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    $finish;
  end

endmodule
