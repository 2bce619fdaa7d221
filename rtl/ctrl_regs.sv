// ============================================================================
// ctrl_regs.sv : link table, bundle settings, counters and status
// ============================================================================

module ctrl_regs #(
  parameter int LINKS = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                axil_ready,
  input  logic                scan_mode,

  // register requests from the AXI4-Lite side
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [9:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  input  logic [3:0]          reg_wstrb,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // configuration
  output logic [LINKS-1:0]    cfg_link_enable,
  output logic [LINKS*4-1:0]  cfg_link_bundle,
  output logic [LINKS*2-1:0]  cfg_link_class,
  output logic [LINKS-1:0]    cfg_link_added,
  output logic [LINKS-1:0]    cfg_link_removed,
  output logic [16*7-1:0]     cfg_bundle_links,
  output logic [16*14-1:0]    cfg_mrru,
  output logic [16*9-1:0]     cfg_chunk_limit,

  // counter events
  input  logic                ev_tx_packet_valid,
  input  logic [3:0]          ev_tx_packet_bundle,
  input  logic                ev_tx_drop_size_valid,
  input  logic [3:0]          ev_tx_drop_size_bundle,
  input  logic                ev_tx_nolink_divider_valid,
  input  logic [3:0]          ev_tx_nolink_divider_bundle,
  input  logic                ev_tx_nolink_balancer_valid,
  input  logic [3:0]          ev_tx_nolink_balancer_bundle,
  input  logic                ev_tx_fragment_valid,
  input  logic [3:0]          ev_tx_fragment_bundle,
  input  logic                ev_tx_drop_reset_valid,
  input  logic [3:0]          ev_tx_drop_reset_bundle,
  input  logic                ev_rx_fragment_valid,
  input  logic [3:0]          ev_rx_fragment_bundle,
  input  logic                ev_rx_drop_arrival_valid,
  input  logic [3:0]          ev_rx_drop_arrival_bundle,
  input  logic                ev_rx_lost_valid,
  input  logic [3:0]          ev_rx_lost_bundle,
  input  logic                ev_rx_discard_valid,
  input  logic [3:0]          ev_rx_discard_bundle,
  input  logic                ev_rx_packet_valid,
  input  logic [3:0]          ev_rx_packet_bundle,
  input  logic                ev_rx_drop_mrru_valid,
  input  logic [3:0]          ev_rx_drop_mrru_bundle,
  input  logic                ev_rx_bad_header,
  input  logic                ev_rx_no_link,

  // status
  input  logic [7:0]          stat_read_latency_max,
  output logic                stat_read_latency_clear,
  input  logic [10:0]         stat_payload_free,
  input  logic [8:0]          stat_pool_free,
  input  logic [16*2-1:0]     stat_rx_state
);

  localparam int BUNDLES  = 16;
  localparam int COUNTERS = 11;
  localparam int SOURCES  = 12;
  localparam int GROUPS   = 4;
  localparam int GROUP_BUNDLES = BUNDLES / GROUPS;

  localparam logic [31:0] ID_VALUE = 32'h4D4C_5050;

  localparam int MRRU_RESET  = 1500;
  localparam int MRRU_MIN    = 64;
  localparam int CHUNK_RESET = 64;
  localparam int CHUNK_MAX   = 256;

  // word addresses
  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_CONFIG          = 10'h001;
  localparam logic [9:0] ADDR_READ_LATENCY    = 10'h002;
  localparam logic [9:0] ADDR_PAYLOAD_FREE    = 10'h003;
  localparam logic [9:0] ADDR_POOL_FREE       = 10'h004;
  localparam logic [9:0] ADDR_BAD_HEADER      = 10'h005;
  localparam logic [9:0] ADDR_NO_LINK         = 10'h006;
  localparam logic [3:0] PAGE_LINK_CFG        = 4'b0001;
  localparam logic [5:0] PAGE_BUNDLE_CFG      = 6'b001000;
  localparam logic [5:0] PAGE_BUNDLE_STATUS   = 6'b001001;
  localparam logic [1:0] PAGE_COUNTERS        = 2'b01;

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  // A request is registered when it is taken. Stage one registers the read
  // multiplexer, which also gives the old word for a write, and stage two
  // performs the write and raises reg_ack.

  logic                      take;
  logic                      stage_one;
  logic                      stage_two;
  logic                      request_write;
  logic [9:0]                request_addr;
  logic [31:0]               request_wdata;
  logic [3:0]                request_wstrb;
  logic [BUNDLES-1:0]        read_bundle_hot;
  logic [COUNTERS-1:0]       read_counter_hot;

  assign take = reg_req & ~reg_ack & axil_ready & ~stage_one & ~stage_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= take;
      stage_two <= stage_one;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write    <= 1'b0;
      request_addr     <= '0;
      request_wdata    <= '0;
      request_wstrb    <= '0;
      read_bundle_hot  <= '0;
      read_counter_hot <= '0;
    end else if (take) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
      request_wstrb <= reg_wstrb;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        read_bundle_hot[bundle] <= ~reg_write & (reg_addr[9:8] == PAGE_COUNTERS) & (reg_addr[7:4] == 4'(bundle));
      end
      for (int counter = 0; counter < COUNTERS; counter++) begin
        read_counter_hot[counter] <= (reg_addr[3:0] == 4'(counter));
      end
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  // The events are registered before they are decoded, so that the counter
  // adders start from flops.
  logic [SOURCES-1:0]            event_valid;
  logic [SOURCES*4-1:0]          event_bundle;
  logic                          bad_header_event;
  logic                          no_link_event;
  logic [BUNDLES-1:0]            bundle_event;
  logic [BUNDLES*COUNTERS*2-1:0] counter_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid      <= '0;
      event_bundle     <= '0;
      bad_header_event <= 1'b0;
      no_link_event    <= 1'b0;
    end else begin
      event_valid <= {ev_rx_drop_mrru_valid,
                      ev_rx_discard_valid,
                      ev_rx_drop_arrival_valid,
                      ev_rx_lost_valid,
                      ev_rx_packet_valid,
                      ev_rx_fragment_valid,
                      ev_tx_drop_reset_valid,
                      ev_tx_nolink_balancer_valid,
                      ev_tx_nolink_divider_valid,
                      ev_tx_drop_size_valid,
                      ev_tx_fragment_valid,
                      ev_tx_packet_valid};
      event_bundle <= {ev_rx_drop_mrru_bundle,
                       ev_rx_discard_bundle,
                       ev_rx_drop_arrival_bundle,
                       ev_rx_lost_bundle,
                       ev_rx_packet_bundle,
                       ev_rx_fragment_bundle,
                       ev_tx_drop_reset_bundle,
                       ev_tx_nolink_balancer_bundle,
                       ev_tx_nolink_divider_bundle,
                       ev_tx_drop_size_bundle,
                       ev_tx_fragment_bundle,
                       ev_tx_packet_bundle};
      bad_header_event <= ev_rx_bad_header;
      no_link_event    <= ev_rx_no_link;
    end
  end

  // source of each counter, in the order of event_valid
  function automatic int source_of(int counter);
    case (counter)
      0:       return 0;
      1:       return 1;
      2:       return 2;
      3:       return 3;
      4:       return 5;
      5:       return 6;
      6:       return 7;
      7:       return 8;
      8:       return 9;
      9:       return 10;
      default: return 11;
    endcase
  endfunction

  // steps of 0 to 2, the second nolink source added to TX_DROP_NOLINK
  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        counter_step[(bundle*COUNTERS+counter)*2 +: 2] =
          {1'b0, event_valid[source_of(counter)] & (event_bundle[source_of(counter)*4 +: 4] == 4'(bundle))};
      end
      counter_step[(bundle*COUNTERS+3)*2 +: 2] =
          {1'b0, event_valid[3] & (event_bundle[3*4 +: 4] == 4'(bundle))}
        + {1'b0, event_valid[4] & (event_bundle[4*4 +: 4] == 4'(bundle))};
      bundle_event[bundle] = |counter_step[bundle*COUNTERS*2 +: COUNTERS*2];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [BUNDLES*COUNTERS*32-1:0] counter_value;
  logic [31:0]                    bad_header_count;
  logic [31:0]                    no_link_count;
  logic                           global_clk;

  // The gates are also open while the reset is asserted, so that a simulation
  // that starts in reset, with no falling edge on rst_n, still clears these
  // flops at a clock edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  // one gated clock per bundle
  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_counters
    logic                   counter_clk;
    logic [COUNTERS*32-1:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bundle_event[bundle] | in_reset),
      .test_enable (scan_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
          count[counter*32 +: 32] <= count[counter*32 +: 32]
                                   + 32'(counter_step[(bundle*COUNTERS+counter)*2 +: 2]);
        end
      end
    end

    assign counter_value[bundle*COUNTERS*32 +: COUNTERS*32] = count;
  end

  // global counters
  clock_gate u_global_gate (
    .clk         (clk),
    .enable      (bad_header_event | no_link_event | in_reset),
    .test_enable (scan_mode),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_header_count <= '0;
      no_link_count    <= '0;
    end else begin
      bad_header_count <= bad_header_count + 32'(bad_header_event);
      no_link_count    <= no_link_count + 32'(no_link_event);
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [GROUPS*32-1:0]  counter_group;
  logic [GROUPS*32-1:0]  counter_group_next;
  logic [31:0]           small_word;
  logic [31:0]           small_word_next;
  logic [5:0]            addr_link;
  logic [3:0]            addr_bundle;

  // counters: one-hot AND-OR in groups of four bundles
  always_comb begin
    counter_group_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int member = 0; member < GROUP_BUNDLES; member++) begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
          counter_group_next[group*32 +: 32] |=
            counter_value[((group*GROUP_BUNDLES+member)*COUNTERS+counter)*32 +: 32]
            & {32{read_bundle_hot[group*GROUP_BUNDLES+member] & read_counter_hot[counter]}};
        end
      end
    end
  end

  // everything else, also the old word of a write
  assign addr_link   = request_addr[5:0];
  assign addr_bundle = request_addr[3:0];

  always_comb begin
    small_word_next = '0;
    case (request_addr)
      ADDR_ID:           small_word_next = ID_VALUE;
      ADDR_CONFIG:       small_word_next = {19'd0, 5'(BUNDLES), 1'b0, 7'(LINKS)};
      ADDR_READ_LATENCY: small_word_next = {24'd0, stat_read_latency_max};
      ADDR_PAYLOAD_FREE: small_word_next = {21'd0, stat_payload_free};
      ADDR_POOL_FREE:    small_word_next = {23'd0, stat_pool_free};
      ADDR_BAD_HEADER:   small_word_next = bad_header_count;
      ADDR_NO_LINK:      small_word_next = no_link_count;
      default:           small_word_next = '0;
    endcase
    if (request_addr[9:6] == PAGE_LINK_CFG && 32'(addr_link) < LINKS) begin
      small_word_next = {22'd0,
                         cfg_link_class[addr_link*2 +: 2],
                         cfg_link_bundle[addr_link*4 +: 4],
                         3'd0,
                         cfg_link_enable[addr_link]};
    end
    if (request_addr[9:4] == PAGE_BUNDLE_CFG) begin
      small_word_next = {7'd0,
                         cfg_chunk_limit[addr_bundle*9 +: 9],
                         2'd0,
                         cfg_mrru[addr_bundle*14 +: 14]};
    end
    if (request_addr[9:4] == PAGE_BUNDLE_STATUS) begin
      small_word_next = {22'd0,
                         stat_rx_state[addr_bundle*2 +: 2],
                         1'b0,
                         cfg_bundle_links[addr_bundle*7 +: 7]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_group <= '0;
      small_word    <= '0;
    end else if (stage_one) begin
      counter_group <= counter_group_next;
      small_word    <= small_word_next;
    end
  end

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (stage_two) begin
      reg_ack <= 1'b1;
      if (!request_write) begin
        reg_rdata <= small_word
                   | counter_group[0*32 +: 32]
                   | counter_group[1*32 +: 32]
                   | counter_group[2*32 +: 32]
                   | counter_group[3*32 +: 32];
      end
    end else if (!reg_req || !axil_ready) begin
      reg_ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic        write_now;
  logic [31:0] byte_mask;
  logic [31:0] merged_word;
  logic        link_write;
  logic        bundle_write;
  logic        new_enable;
  logic [3:0]  new_bundle;
  logic [1:0]  new_class;
  logic        old_enable;
  logic [3:0]  old_bundle;
  logic        link_added;
  logic        link_removed;
  logic [13:0] new_mrru;
  logic [8:0]  new_chunk_limit;
  logic        config_clk;

  assign write_now = stage_two & request_write;
  assign byte_mask = {{8{request_wstrb[3]}}, {8{request_wstrb[2]}}, {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};
  assign merged_word = (small_word & ~byte_mask) | (request_wdata & byte_mask);

  // link table entry
  assign link_write   = write_now & (request_addr[9:6] == PAGE_LINK_CFG) & (32'(addr_link) < LINKS);
  assign new_enable   = merged_word[0];
  assign new_bundle   = merged_word[7:4];
  assign new_class    = merged_word[9:8];
  assign old_enable   = small_word[0];
  assign old_bundle   = small_word[7:4];
  assign link_added   = link_write & new_enable & (~old_enable | (old_bundle != new_bundle));
  assign link_removed = link_write & old_enable & (~new_enable | (old_bundle != new_bundle));

  // bundle settings, clamped
  assign bundle_write    = write_now & (request_addr[9:4] == PAGE_BUNDLE_CFG);
  assign new_mrru        = (merged_word[13:0] < 14'(MRRU_MIN)) ? 14'(MRRU_MIN) : merged_word[13:0];
  assign new_chunk_limit = (merged_word[24:16] > 9'(CHUNK_MAX)) ? 9'(CHUNK_MAX) : merged_word[24:16];

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_now | in_reset),
    .test_enable (scan_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_enable <= '0;
      cfg_link_bundle <= '0;
      cfg_link_class  <= '0;
    end else if (link_write) begin
      cfg_link_enable[addr_link]        <= new_enable;
      cfg_link_bundle[addr_link*4 +: 4] <= new_bundle;
      cfg_link_class[addr_link*2 +: 2]  <= new_class;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        cfg_mrru[bundle*14 +: 14]       <= 14'(MRRU_RESET);
        cfg_chunk_limit[bundle*9 +: 9] <= 9'(CHUNK_RESET);
      end
    end else if (bundle_write) begin
      cfg_mrru[addr_bundle*14 +: 14]       <= new_mrru;
      cfg_chunk_limit[addr_bundle*9 +: 9] <= new_chunk_limit;
    end
  end

  // active links per bundle, one link changes per write
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bundle_links <= '0;
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        cfg_bundle_links[bundle*7 +: 7] <= cfg_bundle_links[bundle*7 +: 7]
                                         + 7'(link_added & (new_bundle == 4'(bundle)))
                                         - 7'(link_removed & (old_bundle == 4'(bundle)));
      end
    end
  end

  // one-cycle pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_added          <= '0;
      cfg_link_removed        <= '0;
      stat_read_latency_clear <= 1'b0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        cfg_link_added[link]   <= link_added & (addr_link == 6'(link));
        cfg_link_removed[link] <= link_removed & (addr_link == 6'(link));
      end
      stat_read_latency_clear <= write_now & (request_addr == ADDR_READ_LATENCY) & request_wstrb[0];
    end
  end

endmodule
