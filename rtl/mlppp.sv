// ============================================================================
// mlppp.sv : multilink PPP bundle engine, top level
// ============================================================================

module mlppp #(
  parameter int LINKS = 24
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_axil,
  input  logic        clk_fr,
  input  logic        rst_core_n,
  input  logic        rst_axil_n,
  input  logic        rst_fr_n,

  // traffic manager, transmit
  input  logic [63:0] tm_tx_tdata,
  input  logic [7:0]  tm_tx_tkeep,
  input  logic        tm_tx_tlast,
  input  logic [3:0]  tm_tx_tuser,
  input  logic        tm_tx_tvalid,
  output logic        tm_tx_tready,

  // traffic manager, receive
  output logic [63:0] tm_rx_tdata,
  output logic [7:0]  tm_rx_tkeep,
  output logic        tm_rx_tlast,
  output logic [3:0]  tm_rx_tuser,
  output logic        tm_rx_tvalid,
  input  logic        tm_rx_tready,

  // framer, transmit
  output logic [63:0] fr_tx_data,
  output logic [7:0]  fr_tx_keep,
  output logic        fr_tx_sof,
  output logic        fr_tx_eof,
  output logic [7:0]  fr_tx_link,
  output logic        fr_tx_valid,
  input  logic        fr_tx_ready,

  // framer, receive
  input  logic [63:0] fr_rx_data,
  input  logic [7:0]  fr_rx_keep,
  input  logic        fr_rx_sof,
  input  logic        fr_rx_eof,
  input  logic [7:0]  fr_rx_link,
  input  logic        fr_rx_valid,
  output logic        fr_rx_ready,

  // AXI4-Lite control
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

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int BUNDLES = 16;
  localparam int TX_FIFO_WIDTH = 80;
  localparam int RX_FIFO_WIDTH = 82;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // One core reset copy for each unit, in the order of the table below
  localparam int CORE_RESETS = 14;
  localparam int RESET_REGS           = 0;
  localparam int RESET_TX_INGRESS     = 1;
  localparam int RESET_TX_DIVIDER     = 2;
  localparam int RESET_TX_BALANCER    = 3;
  localparam int RESET_TX_LINK_QUEUES = 4;
  localparam int RESET_TX_SCHEDULER   = 5;
  localparam int RESET_TX_FRAGMENTER  = 6;
  localparam int RESET_TX_BUFFER      = 7;
  localparam int RESET_RX_PARSER      = 8;
  localparam int RESET_RX_RESEQUENCER = 9;
  localparam int RESET_RX_REASSEMBLER = 10;
  localparam int RESET_RX_BUFFER      = 11;
  localparam int RESET_TX_FIFO        = 12;
  localparam int RESET_RX_FIFO        = 13;

  logic [CORE_RESETS-1:0] core_rst_n;
  logic axil_rst_n;
  logic fr_rst_n;
  logic fr_seen_core_n;
  logic core_seen_fr_n;
  logic tx_fifo_core_rst_n;
  logic rx_fifo_core_rst_n;
  logic fifo_fr_rst_n;
  logic core_ready_axil;
  logic axil_ready_core;
  logic core_ports_open;
  logic core_open_fr;
  logic core_open_axil;

  // Own domain. The core reset waits until fr_rx_ready and the AXI4-Lite
  // ready signals have closed, so that no port takes a transfer at or after
  // the edge at which the domain is reset. core_open_axil is a timed path
  // from clk_axil; core_open_fr crosses from clk_fr through two flops.
  logic core_fr_meta;
  logic core_fr_open;

  always_ff @(posedge clk_core) begin
    core_fr_meta <= core_open_fr;
    core_fr_open <= core_fr_meta;
  end

  reset_sync #(
    .COPIES (CORE_RESETS),
    .EARLY  (1'b1)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .hold      (core_fr_open | core_open_axil),
    .early_n   (core_ports_open),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_axil_reset (
    .clk       (clk_axil),
    .rst_in_n  (rst_axil_n),
    .scan_mode (scan_mode),
    .hold      (1'b0),
    .early_n   (),
    .rst_out_n (axil_rst_n)
  );

  reset_sync u_fr_reset (
    .clk       (clk_fr),
    .rst_in_n  (rst_fr_n),
    .scan_mode (scan_mode),
    .hold      (1'b0),
    .early_n   (),
    .rst_out_n (fr_rst_n)
  );

  // Other domains, for the FIFOs and the register handshake
  reset_sync u_fr_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_fr_n),
    .scan_mode (scan_mode),
    .hold      (1'b0),
    .early_n   (),
    .rst_out_n (fr_seen_core_n)
  );

  reset_sync #(
    .EARLY (1'b1)
  ) u_core_reset_fr (
    .clk       (clk_fr),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .hold      (1'b0),
    .early_n   (core_open_fr),
    .rst_out_n (core_seen_fr_n)
  );

  reset_sync u_core_reset_axil (
    .clk       (clk_axil),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .hold      (1'b0),
    .early_n   (),
    .rst_out_n (core_ready_axil)
  );

  reset_sync u_axil_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_axil_n),
    .scan_mode (scan_mode),
    .hold      (1'b0),
    .early_n   (),
    .rst_out_n (axil_ready_core)
  );

  // Each FIFO side is held while either domain is in reset
  assign tx_fifo_core_rst_n = core_rst_n[RESET_TX_FIFO] & fr_seen_core_n;
  assign rx_fifo_core_rst_n = core_rst_n[RESET_RX_FIFO] & fr_seen_core_n;
  assign fifo_fr_rst_n   = fr_rst_n & core_seen_fr_n;

  // --------------------------------------------------------------------------
  // Configuration, counters and status
  // --------------------------------------------------------------------------

  logic [LINKS-1:0]     cfg_link_enable;
  logic [LINKS*4-1:0]   cfg_link_bundle;
  logic [LINKS*2-1:0]   cfg_link_class;
  logic [LINKS-1:0]     cfg_link_added;
  logic [LINKS-1:0]     cfg_link_removed;
  logic [BUNDLES*7-1:0] cfg_bundle_links;
  logic [BUNDLES*14-1:0] cfg_mrru;
  logic [BUNDLES*9-1:0] cfg_chunk_limit;

  logic        ev_tx_packet_valid;
  logic [3:0]  ev_tx_packet_bundle;
  logic        ev_tx_drop_size_valid;
  logic [3:0]  ev_tx_drop_size_bundle;
  logic        ev_tx_nolink_divider_valid;
  logic [3:0]  ev_tx_nolink_divider_bundle;
  logic        ev_tx_nolink_balancer_valid;
  logic [3:0]  ev_tx_nolink_balancer_bundle;
  logic        ev_tx_fragment_valid;
  logic [3:0]  ev_tx_fragment_bundle;
  logic        ev_tx_drop_reset_valid;
  logic [3:0]  ev_tx_drop_reset_bundle;
  logic        ev_rx_fragment_valid;
  logic [3:0]  ev_rx_fragment_bundle;
  logic        ev_rx_drop_arrival_valid;
  logic [3:0]  ev_rx_drop_arrival_bundle;
  logic        ev_rx_lost_valid;
  logic [3:0]  ev_rx_lost_bundle;
  logic        ev_rx_discard_valid;
  logic [3:0]  ev_rx_discard_bundle;
  logic        ev_rx_packet_valid;
  logic [3:0]  ev_rx_packet_bundle;
  logic        ev_rx_drop_mrru_valid;
  logic [3:0]  ev_rx_drop_mrru_bundle;
  logic        ev_rx_bad_header;
  logic        ev_rx_no_link;

  logic [7:0]  stat_read_latency_max;
  logic        stat_read_latency_clear;
  logic [10:0] stat_payload_free;
  logic [8:0]  stat_pool_free;
  logic [BUNDLES*2-1:0] stat_rx_state;

  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ctrl_axil u_ctrl_axil (
    .clk            (clk_axil),
    .rst_n          (axil_rst_n),
    .core_ready     (core_ready_axil),
    .core_open      (core_ports_open),
    .core_open_axil (core_open_axil),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_wstrb      (reg_wstrb),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  ctrl_regs #(
    .LINKS (LINKS)
  ) u_ctrl_regs (
    .clk                          (clk_core),
    .rst_n                        (core_rst_n[RESET_REGS]),
    .axil_ready                   (axil_ready_core),
    .scan_en                      (scan_en),
    .reg_req                      (reg_req),
    .reg_write                    (reg_write),
    .reg_addr                     (reg_addr),
    .reg_wdata                    (reg_wdata),
    .reg_wstrb                    (reg_wstrb),
    .reg_ack                      (reg_ack),
    .reg_rdata                    (reg_rdata),
    .cfg_link_enable              (cfg_link_enable),
    .cfg_link_bundle              (cfg_link_bundle),
    .cfg_link_class               (cfg_link_class),
    .cfg_link_added               (cfg_link_added),
    .cfg_link_removed             (cfg_link_removed),
    .cfg_bundle_links             (cfg_bundle_links),
    .cfg_mrru                     (cfg_mrru),
    .cfg_chunk_limit              (cfg_chunk_limit),
    .ev_tx_packet_valid           (ev_tx_packet_valid),
    .ev_tx_packet_bundle          (ev_tx_packet_bundle),
    .ev_tx_drop_size_valid        (ev_tx_drop_size_valid),
    .ev_tx_drop_size_bundle       (ev_tx_drop_size_bundle),
    .ev_tx_nolink_divider_valid   (ev_tx_nolink_divider_valid),
    .ev_tx_nolink_divider_bundle  (ev_tx_nolink_divider_bundle),
    .ev_tx_nolink_balancer_valid  (ev_tx_nolink_balancer_valid),
    .ev_tx_nolink_balancer_bundle (ev_tx_nolink_balancer_bundle),
    .ev_tx_fragment_valid         (ev_tx_fragment_valid),
    .ev_tx_fragment_bundle        (ev_tx_fragment_bundle),
    .ev_tx_drop_reset_valid       (ev_tx_drop_reset_valid),
    .ev_tx_drop_reset_bundle      (ev_tx_drop_reset_bundle),
    .ev_rx_fragment_valid         (ev_rx_fragment_valid),
    .ev_rx_fragment_bundle        (ev_rx_fragment_bundle),
    .ev_rx_drop_arrival_valid     (ev_rx_drop_arrival_valid),
    .ev_rx_drop_arrival_bundle    (ev_rx_drop_arrival_bundle),
    .ev_rx_lost_valid             (ev_rx_lost_valid),
    .ev_rx_lost_bundle            (ev_rx_lost_bundle),
    .ev_rx_discard_valid          (ev_rx_discard_valid),
    .ev_rx_discard_bundle         (ev_rx_discard_bundle),
    .ev_rx_packet_valid           (ev_rx_packet_valid),
    .ev_rx_packet_bundle          (ev_rx_packet_bundle),
    .ev_rx_drop_mrru_valid        (ev_rx_drop_mrru_valid),
    .ev_rx_drop_mrru_bundle       (ev_rx_drop_mrru_bundle),
    .ev_rx_bad_header             (ev_rx_bad_header),
    .ev_rx_no_link                (ev_rx_no_link),
    .stat_read_latency_max        (stat_read_latency_max),
    .stat_read_latency_clear      (stat_read_latency_clear),
    .stat_payload_free            (stat_payload_free),
    .stat_pool_free               (stat_pool_free),
    .stat_rx_state                (stat_rx_state)
  );

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------

  // ingress to divider: packet records
  logic        packet_valid;
  logic        packet_ready;
  logic [5:0]  packet_record;
  logic [3:0]  packet_bundle;
  logic [10:0] packet_start;
  logic [13:0] packet_length;

  // divider to balancer: packet with its share
  logic        share_valid;
  logic        share_ready;
  logic [5:0]  share_record;
  logic [3:0]  share_bundle;
  logic [10:0] share_start;
  logic [13:0] share_length;
  logic [9:3]  share_bytes;

  // record bookkeeping
  logic        divider_cut_done_valid;
  logic [5:0]  divider_cut_done_record;
  logic        balancer_cut_done_valid;
  logic [5:0]  balancer_cut_done_record;
  logic        fragment_add_valid;
  logic [5:0]  fragment_add_record;

  // fragment finished or dropped at the fragmenter
  logic        fragment_done_valid;
  logic [5:0]  fragment_done_link;
  logic [3:0]  fragment_done_bundle;
  logic [9:0]  fragment_done_bytes;
  logic [7:0]  fragment_done_slot;
  logic [5:0]  fragment_done_record;

  // payload and header writes into the transmit buffer
  logic        payload_write_valid;
  logic        payload_write_ready;
  logic [10:0] payload_write_addr;
  logic [63:0] payload_write_data;
  logic        header_write_valid;
  logic        header_write_ready;
  logic [7:0]  header_write_slot;
  logic [63:0] header_write_data;

  // descriptor enqueue
  logic             enqueue_valid;
  logic [5:0]       enqueue_link;
  logic [31:0]      enqueue_descriptor;
  logic [LINKS-1:0] queue_full;

  // descriptors from the scheduler to the fragmenter
  logic        descriptor_valid;
  logic        descriptor_ready;
  logic [5:0]  descriptor_link;
  logic [28:0] descriptor_data;

  // scheduler and link queues
  logic [LINKS-1:0] queue_ready;
  logic             dequeue_valid;
  logic [5:0]       dequeue_link;
  logic             dequeued_valid;
  logic [5:0]       dequeued_link;
  logic [28:0]      dequeued_descriptor;

  // transmit buffer reads
  logic        read_valid;
  logic [10:0] read_addr;
  logic        read_data_valid;
  logic [63:0] read_data;
  logic        read_capture;

  // egress FIFO, core side
  logic                     tx_fifo_wr_valid;
  logic                     tx_fifo_wr_ready;
  logic [TX_FIFO_WIDTH-1:0] tx_fifo_wr_data;
  logic [5:0]               tx_fifo_wr_free;
  logic                     tx_fifo_wr_open;
  // egress FIFO, framer side
  logic                     tx_fifo_rd_valid;
  logic                     tx_fifo_rd_ready;
  logic [TX_FIFO_WIDTH-1:0] tx_fifo_rd_data;

  tx_ingress u_tx_ingress (
    .clk                       (clk_core),
    .rst_n                     (core_rst_n[RESET_TX_INGRESS]),
    .scan_en                   (scan_en),
    .port_open                 (core_ports_open),
    .tm_tx_tdata               (tm_tx_tdata),
    .tm_tx_tkeep               (tm_tx_tkeep),
    .tm_tx_tlast               (tm_tx_tlast),
    .tm_tx_tuser               (tm_tx_tuser),
    .tm_tx_tvalid              (tm_tx_tvalid),
    .tm_tx_tready              (tm_tx_tready),
    .cfg_mrru                  (cfg_mrru),
    .payload_write_valid       (payload_write_valid),
    .payload_write_ready       (payload_write_ready),
    .payload_write_addr        (payload_write_addr),
    .payload_write_data        (payload_write_data),
    .packet_valid              (packet_valid),
    .packet_ready              (packet_ready),
    .packet_record             (packet_record),
    .packet_bundle             (packet_bundle),
    .packet_start              (packet_start),
    .packet_length             (packet_length),
    .divider_cut_done_valid    (divider_cut_done_valid),
    .divider_cut_done_record   (divider_cut_done_record),
    .balancer_cut_done_valid   (balancer_cut_done_valid),
    .balancer_cut_done_record  (balancer_cut_done_record),
    .fragment_add_valid        (fragment_add_valid),
    .fragment_add_record       (fragment_add_record),
    .fragment_done_valid       (fragment_done_valid),
    .fragment_done_record      (fragment_done_record),
    .ev_packet_valid           (ev_tx_packet_valid),
    .ev_packet_bundle          (ev_tx_packet_bundle),
    .ev_drop_size_valid        (ev_tx_drop_size_valid),
    .ev_drop_size_bundle       (ev_tx_drop_size_bundle),
    .stat_payload_free         (stat_payload_free)
  );

  tx_divider u_tx_divider (
    .clk                 (clk_core),
    .rst_n               (core_rst_n[RESET_TX_DIVIDER]),
    .cfg_bundle_links    (cfg_bundle_links),
    .packet_valid        (packet_valid),
    .packet_ready        (packet_ready),
    .packet_record       (packet_record),
    .packet_bundle       (packet_bundle),
    .packet_start        (packet_start),
    .packet_length       (packet_length),
    .share_valid         (share_valid),
    .share_ready         (share_ready),
    .share_record        (share_record),
    .share_bundle        (share_bundle),
    .share_start         (share_start),
    .share_length        (share_length),
    .share_bytes         (share_bytes),
    .cut_done_valid      (divider_cut_done_valid),
    .cut_done_record     (divider_cut_done_record),
    .ev_nolink_valid     (ev_tx_nolink_divider_valid),
    .ev_nolink_bundle    (ev_tx_nolink_divider_bundle)
  );

  tx_balancer #(
    .LINKS (LINKS)
  ) u_tx_balancer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n[RESET_TX_BALANCER]),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_link_bundle      (cfg_link_bundle),
    .cfg_bundle_links     (cfg_bundle_links),
    .share_valid          (share_valid),
    .share_ready          (share_ready),
    .share_record         (share_record),
    .share_bundle         (share_bundle),
    .share_start          (share_start),
    .share_length         (share_length),
    .share_bytes          (share_bytes),
    .queue_full           (queue_full),
    .enqueue_valid        (enqueue_valid),
    .enqueue_link         (enqueue_link),
    .enqueue_descriptor   (enqueue_descriptor),
    .header_write_valid   (header_write_valid),
    .header_write_ready   (header_write_ready),
    .header_write_slot    (header_write_slot),
    .header_write_data    (header_write_data),
    .fragment_add_valid   (fragment_add_valid),
    .fragment_add_record  (fragment_add_record),
    .cut_done_valid       (balancer_cut_done_valid),
    .cut_done_record      (balancer_cut_done_record),
    .fragment_done_valid  (fragment_done_valid),
    .fragment_done_link   (fragment_done_link),
    .fragment_done_bundle (fragment_done_bundle),
    .fragment_done_bytes  (fragment_done_bytes),
    .fragment_done_slot   (fragment_done_slot),
    .ev_nolink_valid      (ev_tx_nolink_balancer_valid),
    .ev_nolink_bundle     (ev_tx_nolink_balancer_bundle)
  );

  tx_link_queues #(
    .LINKS (LINKS)
  ) u_tx_link_queues (
    .clk                 (clk_core),
    .rst_n               (core_rst_n[RESET_TX_LINK_QUEUES]),
    .enqueue_valid       (enqueue_valid),
    .enqueue_link        (enqueue_link),
    .enqueue_descriptor  (enqueue_descriptor),
    .queue_full          (queue_full),
    .queue_ready         (queue_ready),
    .dequeue_valid       (dequeue_valid),
    .dequeue_link        (dequeue_link),
    .dequeued_valid      (dequeued_valid),
    .dequeued_link       (dequeued_link),
    .dequeued_descriptor (dequeued_descriptor)
  );

  tx_scheduler #(
    .LINKS (LINKS)
  ) u_tx_scheduler (
    .clk                 (clk_core),
    .rst_n               (core_rst_n[RESET_TX_SCHEDULER]),
    .cfg_link_class      (cfg_link_class),
    .queue_ready         (queue_ready),
    .dequeue_valid       (dequeue_valid),
    .dequeue_link        (dequeue_link),
    .dequeued_valid      (dequeued_valid),
    .dequeued_link       (dequeued_link),
    .dequeued_descriptor (dequeued_descriptor),
    .descriptor_valid    (descriptor_valid),
    .descriptor_ready    (descriptor_ready),
    .descriptor_link     (descriptor_link),
    .descriptor_data     (descriptor_data)
  );

  tx_fragmenter u_tx_fragmenter (
    .clk                  (clk_core),
    .rst_n                (core_rst_n[RESET_TX_FRAGMENTER]),
    .fifo_rst_n           (tx_fifo_core_rst_n),
    .descriptor_valid     (descriptor_valid),
    .descriptor_ready     (descriptor_ready),
    .descriptor_link      (descriptor_link),
    .descriptor_data      (descriptor_data),
    .read_valid           (read_valid),
    .read_addr            (read_addr),
    .read_data_valid      (read_data_valid),
    .read_data            (read_data),
    .read_capture         (read_capture),
    .fifo_wr_valid        (tx_fifo_wr_valid),
    .fifo_wr_ready        (tx_fifo_wr_ready),
    .fifo_wr_data         (tx_fifo_wr_data),
    .fifo_wr_free         (tx_fifo_wr_free),
    .fifo_wr_open         (tx_fifo_wr_open),
    .fragment_done_valid  (fragment_done_valid),
    .fragment_done_link   (fragment_done_link),
    .fragment_done_bundle (fragment_done_bundle),
    .fragment_done_bytes  (fragment_done_bytes),
    .fragment_done_slot   (fragment_done_slot),
    .fragment_done_record (fragment_done_record),
    .ev_fragment_valid    (ev_tx_fragment_valid),
    .ev_fragment_bundle   (ev_tx_fragment_bundle),
    .ev_drop_reset_valid  (ev_tx_drop_reset_valid),
    .ev_drop_reset_bundle (ev_tx_drop_reset_bundle)
  );

  tx_buffer u_tx_buffer (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n[RESET_TX_BUFFER]),
    .payload_write_valid     (payload_write_valid),
    .payload_write_ready     (payload_write_ready),
    .payload_write_addr      (payload_write_addr),
    .payload_write_data      (payload_write_data),
    .header_write_valid      (header_write_valid),
    .header_write_ready      (header_write_ready),
    .header_write_slot       (header_write_slot),
    .header_write_data       (header_write_data),
    .read_valid              (read_valid),
    .read_addr               (read_addr),
    .read_data_valid         (read_data_valid),
    .read_data               (read_data),
    .read_capture            (read_capture),
    .stat_read_latency_max   (stat_read_latency_max),
    .stat_read_latency_clear (stat_read_latency_clear)
  );

  async_fifo #(
    .WIDTH (TX_FIFO_WIDTH),
    .DEPTH (32)
  ) u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst_n (tx_fifo_core_rst_n),
    .wr_valid (tx_fifo_wr_valid),
    .wr_ready (tx_fifo_wr_ready),
    .wr_data  (tx_fifo_wr_data),
    .wr_free  (tx_fifo_wr_free),
    .wr_open  (tx_fifo_wr_open),
    .rd_clk   (clk_fr),
    .rd_rst_n (fifo_fr_rst_n),
    .rd_valid (tx_fifo_rd_valid),
    .rd_ready (tx_fifo_rd_ready),
    .rd_data  (tx_fifo_rd_data)
  );

  tx_egress u_tx_egress (
    .clk          (clk_fr),
    .rst_n        (fr_rst_n),
    .fifo_rd_valid (tx_fifo_rd_valid),
    .fifo_rd_ready (tx_fifo_rd_ready),
    .fifo_rd_data  (tx_fifo_rd_data),
    .fr_tx_data   (fr_tx_data),
    .fr_tx_keep   (fr_tx_keep),
    .fr_tx_sof    (fr_tx_sof),
    .fr_tx_eof    (fr_tx_eof),
    .fr_tx_link   (fr_tx_link),
    .fr_tx_valid  (fr_tx_valid),
    .fr_tx_ready  (fr_tx_ready)
  );

  // --------------------------------------------------------------------------
  // Receive path
  // --------------------------------------------------------------------------

  // receive FIFO, framer side
  logic                     rx_fifo_wr_valid;
  logic                     rx_fifo_wr_ready;
  logic [RX_FIFO_WIDTH-1:0] rx_fifo_wr_data;
  logic [5:0]               rx_fifo_wr_free;
  // receive FIFO, core side
  logic                     rx_fifo_rd_valid;
  logic                     rx_fifo_rd_ready;
  logic [RX_FIFO_WIDTH-1:0] rx_fifo_rd_data;

  // parser to resequencer: one fragment decision at a time
  logic        fragment_valid;
  logic        fragment_ready;
  logic        fragment_stored;
  logic [5:0]  fragment_link;
  logic [3:0]  fragment_bundle;
  logic [23:0] fragment_sequence;
  logic        fragment_begin;
  logic        fragment_end;
  logic [10:0] fragment_length;
  logic [7:0]  fragment_first_chunk;
  logic [7:0]  fragment_last_chunk;
  logic [5:0]  fragment_chunks;
  logic        chunk_pool_request;

  // chunk allocation, drop returns and payload writes
  logic        chunk_alloc_valid;
  logic        chunk_alloc_ready;
  logic [7:0]  chunk_alloc_id;
  logic        chunk_drop_valid;
  logic        chunk_drop_ready;
  logic [7:0]  chunk_drop_first;
  logic [7:0]  chunk_drop_last;
  logic [5:0]  chunk_drop_count;
  logic        rx_write_valid;
  logic        rx_write_ready;
  logic [10:0] rx_write_addr;
  logic [63:0] rx_write_data;

  // reassembler reads and chunk returns
  logic        rx_read_valid;
  logic [10:0] rx_read_addr;
  logic        rx_read_data_valid;
  logic [63:0] rx_read_data;
  logic        chunk_next_valid;
  logic [7:0]  chunk_next_from;
  logic [7:0]  chunk_next_id;
  logic        release_free_valid;
  logic [7:0]  release_free_first;
  logic [7:0]  release_free_last;
  logic [5:0]  release_free_count;
  logic [3:0]  release_free_bundle;

  // resequencer and reassembler
  logic        release_valid;
  logic        release_ready;
  logic [3:0]  release_bundle;
  logic [5:0]  release_slot;
  logic [6:0]  release_count;
  logic        advance_valid;
  logic [3:0]  advance_bundle;
  logic [6:0]  advance_count;
  logic        slot_read_valid;
  logic        slot_read_ready;
  logic [3:0]  slot_read_bundle;
  logic [5:0]  slot_read_index;
  logic        slot_data_valid;
  logic [26:0] slot_data;
  logic        discard_valid;
  logic        discard_ready;
  logic [3:0]  discard_bundle;
  logic [5:0]  discard_slot;
  logic        discard_free_pending;

  rx_ingress u_rx_ingress (
    .clk           (clk_fr),
    .rst_n         (fr_rst_n),
    .port_open     (core_open_fr),
    .fr_rx_data    (fr_rx_data),
    .fr_rx_keep    (fr_rx_keep),
    .fr_rx_sof     (fr_rx_sof),
    .fr_rx_eof     (fr_rx_eof),
    .fr_rx_link    (fr_rx_link),
    .fr_rx_valid   (fr_rx_valid),
    .fr_rx_ready   (fr_rx_ready),
    .fifo_wr_valid (rx_fifo_wr_valid),
    .fifo_wr_ready (rx_fifo_wr_ready),
    .fifo_wr_data  (rx_fifo_wr_data),
    .fifo_wr_free  (rx_fifo_wr_free)
  );

  async_fifo #(
    .WIDTH (RX_FIFO_WIDTH),
    .DEPTH (32)
  ) u_rx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_fr),
    .wr_rst_n (fifo_fr_rst_n),
    .wr_valid (rx_fifo_wr_valid),
    .wr_ready (rx_fifo_wr_ready),
    .wr_data  (rx_fifo_wr_data),
    .wr_free  (rx_fifo_wr_free),
    .wr_open  (),
    .rd_clk   (clk_core),
    .rd_rst_n (rx_fifo_core_rst_n),
    .rd_valid (rx_fifo_rd_valid),
    .rd_ready (rx_fifo_rd_ready),
    .rd_data  (rx_fifo_rd_data)
  );

  rx_parser #(
    .LINKS (LINKS)
  ) u_rx_parser (
    .clk                  (clk_core),
    .rst_n                (core_rst_n[RESET_RX_PARSER]),
    .fifo_rst_n           (rx_fifo_core_rst_n),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_link_bundle      (cfg_link_bundle),
    .fifo_rd_valid        (rx_fifo_rd_valid),
    .fifo_rd_ready        (rx_fifo_rd_ready),
    .fifo_rd_data         (rx_fifo_rd_data),
    .fragment_valid       (fragment_valid),
    .fragment_ready       (fragment_ready),
    .fragment_stored      (fragment_stored),
    .fragment_link        (fragment_link),
    .fragment_bundle      (fragment_bundle),
    .fragment_sequence    (fragment_sequence),
    .fragment_begin       (fragment_begin),
    .fragment_end         (fragment_end),
    .fragment_length      (fragment_length),
    .fragment_first_chunk (fragment_first_chunk),
    .fragment_last_chunk  (fragment_last_chunk),
    .fragment_chunks      (fragment_chunks),
    .pool_request         (chunk_pool_request),
    .chunk_alloc_valid    (chunk_alloc_valid),
    .chunk_alloc_ready    (chunk_alloc_ready),
    .chunk_alloc_id       (chunk_alloc_id),
    .drop_free_valid      (chunk_drop_valid),
    .drop_free_ready      (chunk_drop_ready),
    .drop_free_first      (chunk_drop_first),
    .drop_free_last       (chunk_drop_last),
    .drop_free_count      (chunk_drop_count),
    .write_valid          (rx_write_valid),
    .write_ready          (rx_write_ready),
    .write_addr           (rx_write_addr),
    .write_data           (rx_write_data),
    .ev_fragment_valid    (ev_rx_fragment_valid),
    .ev_fragment_bundle   (ev_rx_fragment_bundle),
    .ev_bad_header        (ev_rx_bad_header),
    .ev_no_link           (ev_rx_no_link)
  );

  rx_resequencer #(
    .LINKS (LINKS)
  ) u_rx_resequencer (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n[RESET_RX_RESEQUENCER]),
    .scan_en                (scan_en),
    .cfg_link_enable        (cfg_link_enable),
    .cfg_link_bundle        (cfg_link_bundle),
    .cfg_link_added         (cfg_link_added),
    .cfg_link_removed       (cfg_link_removed),
    .cfg_chunk_limit        (cfg_chunk_limit),
    .pool_free              (stat_pool_free),
    .fragment_valid         (fragment_valid),
    .fragment_ready         (fragment_ready),
    .fragment_stored        (fragment_stored),
    .fragment_link          (fragment_link),
    .fragment_bundle        (fragment_bundle),
    .fragment_sequence      (fragment_sequence),
    .fragment_begin         (fragment_begin),
    .fragment_end           (fragment_end),
    .fragment_length        (fragment_length),
    .fragment_first_chunk   (fragment_first_chunk),
    .fragment_last_chunk    (fragment_last_chunk),
    .fragment_chunks        (fragment_chunks),
    .pool_request           (chunk_pool_request),
    .release_free_valid     (release_free_valid),
    .release_free_bundle    (release_free_bundle),
    .release_free_count     (release_free_count),
    .free_pending           (discard_free_pending),
    .release_valid          (release_valid),
    .release_ready          (release_ready),
    .release_bundle         (release_bundle),
    .release_slot           (release_slot),
    .release_count          (release_count),
    .advance_valid          (advance_valid),
    .advance_bundle         (advance_bundle),
    .advance_count          (advance_count),
    .slot_read_valid        (slot_read_valid),
    .slot_read_ready        (slot_read_ready),
    .slot_read_bundle       (slot_read_bundle),
    .slot_read_index        (slot_read_index),
    .slot_data_valid        (slot_data_valid),
    .slot_data              (slot_data),
    .discard_valid          (discard_valid),
    .discard_ready          (discard_ready),
    .discard_bundle         (discard_bundle),
    .discard_slot           (discard_slot),
    .stat_rx_state          (stat_rx_state),
    .ev_drop_arrival_valid  (ev_rx_drop_arrival_valid),
    .ev_drop_arrival_bundle (ev_rx_drop_arrival_bundle),
    .ev_lost_valid          (ev_rx_lost_valid),
    .ev_lost_bundle         (ev_rx_lost_bundle)
  );

  rx_reassembler u_rx_reassembler (
    .clk                 (clk_core),
    .rst_n               (core_rst_n[RESET_RX_REASSEMBLER]),
    .scan_en             (scan_en),
    .cfg_mrru            (cfg_mrru),
    .release_valid       (release_valid),
    .release_ready       (release_ready),
    .release_bundle      (release_bundle),
    .release_slot        (release_slot),
    .release_count       (release_count),
    .advance_valid       (advance_valid),
    .advance_bundle      (advance_bundle),
    .advance_count       (advance_count),
    .slot_read_valid     (slot_read_valid),
    .slot_read_ready     (slot_read_ready),
    .slot_read_bundle    (slot_read_bundle),
    .slot_read_index     (slot_read_index),
    .slot_data_valid     (slot_data_valid),
    .slot_data           (slot_data),
    .discard_valid       (discard_valid),
    .discard_ready       (discard_ready),
    .discard_bundle      (discard_bundle),
    .discard_slot        (discard_slot),
    .free_pending        (discard_free_pending),
    .read_valid          (rx_read_valid),
    .read_addr           (rx_read_addr),
    .read_data_valid     (rx_read_data_valid),
    .read_data           (rx_read_data),
    .chunk_next_valid    (chunk_next_valid),
    .chunk_next_from     (chunk_next_from),
    .chunk_next_id       (chunk_next_id),
    .release_free_valid  (release_free_valid),
    .release_free_first  (release_free_first),
    .release_free_last   (release_free_last),
    .release_free_count  (release_free_count),
    .release_free_bundle (release_free_bundle),
    .tm_rx_tdata         (tm_rx_tdata),
    .tm_rx_tkeep         (tm_rx_tkeep),
    .tm_rx_tlast         (tm_rx_tlast),
    .tm_rx_tuser         (tm_rx_tuser),
    .tm_rx_tvalid        (tm_rx_tvalid),
    .tm_rx_tready        (tm_rx_tready),
    .ev_packet_valid     (ev_rx_packet_valid),
    .ev_packet_bundle    (ev_rx_packet_bundle),
    .ev_drop_mrru_valid  (ev_rx_drop_mrru_valid),
    .ev_drop_mrru_bundle (ev_rx_drop_mrru_bundle),
    .ev_discard_valid    (ev_rx_discard_valid),
    .ev_discard_bundle   (ev_rx_discard_bundle)
  );

  rx_buffer u_rx_buffer (
    .clk                (clk_core),
    .rst_n              (core_rst_n[RESET_RX_BUFFER]),
    .scan_en            (scan_en),
    .chunk_alloc_valid  (chunk_alloc_valid),
    .chunk_alloc_ready  (chunk_alloc_ready),
    .chunk_alloc_id     (chunk_alloc_id),
    .drop_free_valid    (chunk_drop_valid),
    .drop_free_ready    (chunk_drop_ready),
    .drop_free_first    (chunk_drop_first),
    .drop_free_last     (chunk_drop_last),
    .drop_free_count    (chunk_drop_count),
    .release_free_valid (release_free_valid),
    .release_free_first (release_free_first),
    .release_free_last  (release_free_last),
    .release_free_count (release_free_count),
    .chunk_next_valid   (chunk_next_valid),
    .chunk_next_from    (chunk_next_from),
    .chunk_next_id      (chunk_next_id),
    .write_valid        (rx_write_valid),
    .write_ready        (rx_write_ready),
    .write_addr         (rx_write_addr),
    .write_data         (rx_write_data),
    .read_valid         (rx_read_valid),
    .read_addr          (rx_read_addr),
    .read_data_valid    (rx_read_data_valid),
    .read_data          (rx_read_data),
    .pool_free          (stat_pool_free)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout flow, which rewires these outputs
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // No port takes a transfer from the edge at which the core domain enters
  // reset until it has left it. clk_axil rises with clk_core, so on these
  // two clocks a reset that falls at this very edge counts as well.
  core_port_closed : assert property (
    @(posedge clk_core) disable iff (scan_mode !== 1'b0)
    core_rst_n[RESET_REGS] !== 1'b1 || (core_ports_open | core_fr_open | core_open_axil) !== 1'b1
    |-> !(tm_tx_tvalid === 1'b1 && tm_tx_tready === 1'b1)
  ) else $error("tm_tx_ transfer while the core domain enters or is in reset");

  axil_port_closed : assert property (
    @(posedge clk_axil) disable iff (scan_mode !== 1'b0)
    core_rst_n[RESET_REGS] !== 1'b1 || (core_ports_open | core_fr_open | core_open_axil) !== 1'b1
    |-> !(axil_awvalid === 1'b1 && axil_awready === 1'b1) && !(axil_wvalid === 1'b1 && axil_wready === 1'b1)
        && !(axil_arvalid === 1'b1 && axil_arready === 1'b1)
  ) else $error("AXI4-Lite transfer while the core domain enters or is in reset");

  fr_port_closed : assert property (
    @(posedge clk_fr) disable iff (scan_mode !== 1'b0)
    core_rst_n[RESET_REGS] !== 1'b1 |-> !(fr_rx_valid === 1'b1 && fr_rx_ready === 1'b1)
  ) else $error("fr_rx_ transfer while the core domain is in reset");

endmodule
