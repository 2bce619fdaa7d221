// ============================================================================
// ctrl_regs.sv : link table, bundle settings, counters and status
// ============================================================================

module ctrl_regs #(
  parameter int LINKS = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                axil_ready,
  input  logic                scan_en,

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
  localparam int NOLINK   = 3;

  // low counter bits, wide enough for 24 cycles at two events per cycle on
  // TX_DROP_NOLINK and one elsewhere
  function automatic int low_bits(int kind);
    return (kind == NOLINK) ? 6 : 5;
  endfunction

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
  logic [24:16]              request_wdata_high;
  logic [13:0]               request_wdata_low;
  logic [3:0]                request_wstrb;
  logic                      read_counter;
  logic [3:0]                read_bundle;
  logic [3:0]                read_kind;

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
      request_write      <= 1'b0;
      request_addr       <= '0;
      request_wdata_high <= '0;
      request_wdata_low  <= '0;
      request_wstrb      <= '0;
      read_counter       <= 1'b0;
      read_bundle        <= '0;
      read_kind          <= '0;
    end else if (take) begin
      request_write      <= reg_write;
      request_addr       <= reg_addr;
      request_wdata_high <= reg_wdata[24:16];
      request_wdata_low  <= reg_wdata[13:0];
      request_wstrb      <= reg_wstrb;
      read_counter       <= ~reg_write & (reg_addr[9:8] == PAGE_COUNTERS) & (32'(reg_addr[3:0]) < COUNTERS);
      read_bundle        <= reg_addr[7:4];
      read_kind          <= reg_addr[3:0];
    end
  end

  // write data bits 31:25 and 15:14 belong to no field
  assign request_wdata = {7'd0, request_wdata_high, 2'd0, request_wdata_low};

  // ==========================================================================
  // Counter events
  // ==========================================================================

  // The events are registered before they are decoded. TX_DROP_NOLINK has a
  // second source, the balancer, which may name the same bundle as the first.
  logic [COUNTERS-1:0]       kind_valid;
  logic [COUNTERS-1:0][3:0]  kind_bundle;
  logic                      second_valid;
  logic [3:0]                second_bundle;
  logic                      bad_header_event;
  logic                      no_link_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_valid       <= '0;
      kind_bundle      <= '0;
      second_valid     <= 1'b0;
      second_bundle    <= '0;
      bad_header_event <= 1'b0;
      no_link_event    <= 1'b0;
    end else begin
      kind_valid <= {ev_rx_drop_mrru_valid,
                     ev_rx_discard_valid,
                     ev_rx_drop_arrival_valid,
                     ev_rx_lost_valid,
                     ev_rx_packet_valid,
                     ev_rx_fragment_valid,
                     ev_tx_drop_reset_valid,
                     ev_tx_nolink_divider_valid,
                     ev_tx_drop_size_valid,
                     ev_tx_fragment_valid,
                     ev_tx_packet_valid};
      kind_bundle <= {ev_rx_drop_mrru_bundle,
                      ev_rx_discard_bundle,
                      ev_rx_drop_arrival_bundle,
                      ev_rx_lost_bundle,
                      ev_rx_packet_bundle,
                      ev_rx_fragment_bundle,
                      ev_tx_drop_reset_bundle,
                      ev_tx_nolink_divider_bundle,
                      ev_tx_drop_size_bundle,
                      ev_tx_fragment_bundle,
                      ev_tx_packet_bundle};
      second_valid     <= ev_tx_nolink_balancer_valid;
      second_bundle    <= ev_tx_nolink_balancer_bundle;
      bad_header_event <= ev_rx_bad_header;
      no_link_event    <= ev_rx_no_link;
    end
  end

  // ==========================================================================
  // Service turn
  // ==========================================================================

  // Each counter keeps its low bits in a small counter of its own. A carry out
  // of them sets a flag, and the adder of the kind adds the flag into the high
  // bits when the bundle's turn comes. A counter read takes the turn for its
  // own bundle and the rotation waits a cycle, so every bundle is served at
  // least once in 24 cycles and its low bits never carry twice in between.
  logic [3:0]          turn;
  logic                read_turn;
  logic [3:0]          service_bundle;
  logic [BUNDLES-1:0]  service_hot;

  assign read_turn      = stage_one & read_counter;
  assign service_bundle = read_turn ? read_bundle : turn;

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      service_hot[bundle] = (service_bundle == 4'(bundle));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (!read_turn) begin
      turn <= turn + 4'd1;
    end
  end

  // ==========================================================================
  // Shared adders
  // ==========================================================================

  logic [BUNDLES-1:0][COUNTERS-1:0][31:0] counter_value;
  logic [BUNDLES-1:0][COUNTERS-1:0]       counter_carry;
  logic [COUNTERS-1:0][31:0]              service_word;
  logic [COUNTERS-1:0]                    service_carry;
  logic [COUNTERS-1:0][31:0]              service_sum;

  // The adder adds the flag rather than a constant one, so that a high gate
  // that the reset holds open loads zero at the edge that ends the reset.
  for (genvar kind = 0; kind < COUNTERS; kind++) begin : g_adders
    localparam int LOW = low_bits(kind);

    assign service_word[kind]  = counter_value[service_bundle][kind];
    assign service_carry[kind] = counter_carry[service_bundle][kind];
    assign service_sum[kind]   = service_word[kind] + (32'(service_carry[kind]) << LOW);
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The gates are also open while the reset is asserted, so that a simulation
  // that starts in reset, with no falling edge on rst_n, still clears these
  // flops at a clock edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_counters
    logic [COUNTERS-1:0] counter_clk;
    logic [COUNTERS-1:0] high_clk;
    logic                second_hit;

    assign second_hit = second_valid & (second_bundle == 4'(bundle));

    for (genvar kind = 0; kind < COUNTERS; kind++) begin : g_kind
      localparam int LOW = low_bits(kind);

      logic            first_hit;
      logic [1:0]      step;
      logic [LOW-1:0]  low;
      logic [LOW-1:0]  low_next;
      logic            low_carry;
      logic [31-LOW:0] high;
      logic            carry;
      logic            serve;

      assign first_hit = kind_valid[kind] & (kind_bundle[kind] == 4'(bundle));

      if (kind == NOLINK) begin : g_two_sources
        assign step = {1'b0, first_hit} + {1'b0, second_hit};
      end else begin : g_one_source
        assign step = {1'b0, first_hit};
      end

      assign {low_carry, low_next} = {1'b0, low} + (LOW + 1)'(step);
      assign serve = service_hot[bundle] & carry;

      // low bits
      clock_gate u_low_gate (
        .clk         (clk),
        .enable      ((step != 2'd0) | in_reset),
        .test_enable (scan_en),
        .gated_clk   (counter_clk[kind])
      );

      always_ff @(posedge counter_clk[kind] or negedge rst_n) begin
        if (!rst_n) begin
          low <= '0;
        end else begin
          low <= low_next;
        end
      end

      // high bits
      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (serve | in_reset),
        .test_enable (scan_en),
        .gated_clk   (high_clk[kind])
      );

      always_ff @(posedge high_clk[kind] or negedge rst_n) begin
        if (!rst_n) begin
          high <= '0;
        end else begin
          high <= service_sum[kind][31:LOW];
        end
      end

      // carry flag
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          carry <= 1'b0;
        end else begin
          carry <= low_carry | (carry & ~service_hot[bundle]);
        end
      end

      assign counter_value[bundle][kind] = {high, low};
      assign counter_carry[bundle][kind] = carry;

      carry_kept : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(low_carry && carry && !service_hot[bundle])
      ) else $error("counter carry lost");
    end
  end

  // global counters, each with its own gate
  logic        bad_header_clk;
  logic        no_link_clk;
  logic [31:0] bad_header_count;
  logic [31:0] no_link_count;

  clock_gate u_bad_header_gate (
    .clk         (clk),
    .enable      (bad_header_event | in_reset),
    .test_enable (scan_en),
    .gated_clk   (bad_header_clk)
  );

  clock_gate u_no_link_gate (
    .clk         (clk),
    .enable      (no_link_event | in_reset),
    .test_enable (scan_en),
    .gated_clk   (no_link_clk)
  );

  always_ff @(posedge bad_header_clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_header_count <= '0;
    end else begin
      bad_header_count <= bad_header_count + 32'(bad_header_event);
    end
  end

  always_ff @(posedge no_link_clk or negedge rst_n) begin
    if (!rst_n) begin
      no_link_count <= '0;
    end else begin
      no_link_count <= no_link_count + 32'(no_link_event);
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [31:0] counter_word;
  logic        counter_word_carry;
  logic [31:0] counter_total;
  logic [31:0] small_word;
  logic [31:0] small_word_next;
  logic [5:0]  addr_link;
  logic [3:0]  addr_bundle;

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
      counter_word       <= '0;
      counter_word_carry <= 1'b0;
      small_word         <= '0;
    end else if (stage_one) begin
      counter_word       <= read_counter ? service_word[read_kind] : '0;
      counter_word_carry <= read_counter & service_carry[read_kind];
      small_word         <= small_word_next;
    end
  end

  // a carry still waiting for its turn is added here
  assign counter_total = counter_word
                       + ((read_kind == 4'(NOLINK)) ? 32'(counter_word_carry) << low_bits(NOLINK)
                                                    : 32'(counter_word_carry) << low_bits(0));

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
        reg_rdata <= small_word | counter_total;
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
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Each entry is written under its own select, so no register is written
  // through a variable part-select.
  for (genvar link = 0; link < LINKS; link++) begin : g_link_table
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_link_enable[link]        <= 1'b0;
        cfg_link_bundle[link*4 +: 4] <= 4'd0;
        cfg_link_class[link*2 +: 2]  <= 2'd0;
      end else if (link_write && addr_link == 6'(link)) begin
        cfg_link_enable[link]        <= new_enable;
        cfg_link_bundle[link*4 +: 4] <= new_bundle;
        cfg_link_class[link*2 +: 2]  <= new_class;
      end
    end
  end

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_bundle_settings
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_mrru[bundle*14 +: 14]      <= 14'(MRRU_RESET);
        cfg_chunk_limit[bundle*9 +: 9] <= 9'(CHUNK_RESET);
      end else if (bundle_write && addr_bundle == 4'(bundle)) begin
        cfg_mrru[bundle*14 +: 14]      <= new_mrru;
        cfg_chunk_limit[bundle*9 +: 9] <= new_chunk_limit;
      end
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
