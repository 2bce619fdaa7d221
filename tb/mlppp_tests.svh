// ============================================================================
// mlppp_tests.svh : directed and workload tests of the bench
// ============================================================================

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  bit  gen_stop;
  bit  gen_tx_on[BUNDLES];
  bit  gen_rx_on[BUNDLES];
  int  gen_tx_min;
  int  gen_tx_max;
  int  gen_rx_min;
  int  gen_rx_max;
  int  gen_rx_piece;
  int  gen_rx_depth;
  int  far_packets_sent[BUNDLES];

  function automatic bit far_queue_has(int bundle);
    foreach (far_queue[i])
      if (far_queue[i].bundle == bundle)
        return 1'b1;
    if (far_busy)
      return far_item.bundle == bundle;
    return 1'b0;
  endfunction

  // one packet for every bundle that is on, fragments interleaved by index
  function automatic void far_round();
    fragment_list pieces[BUNDLES];
    int most;
    most = 0;
    for (int b = 0; b < BUNDLES; b++) begin
      if (!gen_rx_on[b] || far_links[b].size() == 0)
        continue;
      pieces[b] = far_cut(b, random_range(gen_rx_min, gen_rx_max), gen_rx_piece);
      far_packets_sent[b]++;
      if (pieces[b].size() > most)
        most = pieces[b].size();
    end
    for (int i = 0; i < most; i++)
      for (int b = 0; b < BUNDLES; b++)
        if (i < pieces[b].size())
          far_queue.push_back(pieces[b][i]);
  endfunction

  task automatic start_generators();
    gen_stop = 1'b0;
    fork
      begin
        int turn;
        turn = 0;
        while (!gen_stop) begin
          if (tm_tx_queue.size() < 8 && gen_tx_on[turn % BUNDLES]) begin
            tm_send(turn % BUNDLES, random_range(gen_tx_min, gen_tx_max));
            turn++;
          end else if (!gen_tx_on[turn % BUNDLES]) begin
            turn++;
            if (turn % BUNDLES == 0)
              @(posedge clk_core);
          end else begin
            @(posedge clk_core);
          end
        end
      end
      begin
        bit any;
        while (!gen_stop) begin
          any = 1'b0;
          for (int b = 0; b < BUNDLES; b++)
            any |= gen_rx_on[b];
          if (any && far_queue.size() < gen_rx_depth)
            far_round();
          else
            @(posedge clk_fr);
        end
      end
    join_none
  endtask

  // A packet that lost a middle fragment waits for the overflow rule, so
  // every bundle is moved a whole window on, with every link passed.
  function automatic void far_flush_round();
    fragment item;
    for (int b = 0; b < BUNDLES; b++) begin
      for (int i = 0; i < WINDOW + far_links[b].size() && far_links[b].size() > 0; i++) begin
        item = far_fragment(far_links[b][i % far_links[b].size()], far_sequence[b], 1'b1, 1'b1, 8);
        item.bundle = b;
        far_sequence[b] = (far_sequence[b] + 1) & SEQ_MASK;
        far_queue.push_back(item);
        far_packets_sent[b]++;
      end
    end
  endfunction

  task automatic stop_generators();
    gen_stop = 1'b1;
    core_cycles(4);
  endtask

  function automatic void generators_off();
    for (int b = 0; b < BUNDLES; b++) begin
      gen_tx_on[b] = 1'b0;
      gen_rx_on[b] = 1'b0;
    end
  endfunction

  function automatic void generator_sizes(int tx_min, int tx_max, int rx_min, int rx_max, int rx_piece);
    gen_tx_min = tx_min;
    gen_tx_max = tx_max;
    gen_rx_min = rx_min;
    gen_rx_max = rx_max;
    gen_rx_piece = rx_piece;
    gen_rx_depth = 48;
  endfunction

  // stops receive traffic of one bundle until its packets have left tm_rx_
  task automatic rx_quiet(int bundle);
    gen_rx_on[bundle] = 1'b0;
    wait_far_bundle(bundle);
    while (rx.released[bundle].size() > 0)
      @(posedge clk_core);
    core_cycles(100);
  endtask

  task automatic wait_far_bundle(int bundle);
    while (far_queue_has(bundle))
      @(posedge clk_fr);
    core_cycles(300);
  endtask

  // every transmit fragment read from the buffer
  task automatic wait_tx_ring_empty(string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      core_cycles(200);
      read_reg(REG_TX_PAYLOAD_FREE, value);
      tries++;
    end while (value != PAYLOAD_WORDS && tries < 1000);
    if (value != PAYLOAD_WORDS)
      fail($sformatf("%s: TX_PAYLOAD_FREE stays at %0d", what, value));
    core_cycles(200);
  endtask

  task automatic wait_tx_bundle(int bundle);
    while (tm_tx_holds(bundle) || tx.outstanding(bundle) > 0)
      @(posedge clk_core);
  endtask

  task automatic wait_far_empty();
    while (far_queue.size() > 0 || far_busy)
      @(posedge clk_fr);
    core_cycles(300);
  endtask

  // sixteen bundles of four links, links 4b to 4b+3 in bundle b
  task automatic standard_map();
    map_links(0, LINKS - 1, 4, 0);
    far_links_from_shadow();
  endtask

  task automatic unmap_all();
    for (int l = 0; l < LINKS; l++)
      if (cfg_enable[l])
        set_link(l, 1'b0, cfg_bundle[l], 0);
    far_links_from_shadow();
  endtask

  function automatic longint model_drops();
    longint total;
    total = rx.bad_header + rx.no_link;
    for (int b = 0; b < BUNDLES; b++) begin
      total += rx.counter[b][RX_LOST] + rx.counter[b][RX_DROP_ARRIVAL];
      total += rx.counter[b][RX_DISCARD] + rx.counter[b][RX_DROP_MRRU];
      total += tx_count[b][TX_DROP_SIZE] + tx_count[b][TX_DROP_NOLINK] + tx_count[b][TX_DROP_RESET];
    end
    return total;
  endfunction

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  // Most free chunks seen in back-to-back reads over more than two far-end
  // rounds, because the pool swings with the round while packets collect.
  task automatic pool_peak(output logic [31:0] peak);
    logic [31:0] value;
    peak = 0;
    repeat (160) begin
      read_reg(REG_RX_POOL_FREE, value);
      if (value > peak)
        peak = value;
    end
  endtask

  task automatic test_workload();
    logic [31:0] pool_start;
    logic [31:0] pool_end;
    logic [31:0] latency;
    logic [31:0] value;
    longint      tx_mbps;
    longint      rx_mbps;
    bit          rx_counts;

    standard_map();
    generator_sizes(256, 256, 256, 256, 64);
    gen_rx_depth = 64;
    for (int b = 0; b < BUNDLES; b++) begin
      gen_tx_on[b] = 1'b1;
      gen_rx_on[b] = 1'b1;
    end
    start_generators();

    // warm-up
    core_cycles(6000);
    pool_peak(pool_start);

    // steady window, pool sampled again over its last rounds
    @(posedge clk_fr);
    window_open = 1'b1;
    while (window_cycles < WINDOW_FR_CYCLES - 2000)
      @(posedge clk_fr);
    pool_peak(pool_end);
    if (!window_open)
      fail("workload: the pool samples ran past the window");
    while (window_open)
      @(posedge clk_fr);
    note($sformatf("window of %0d framer cycles: %0d bytes out, %0d bytes in, pool %0d to %0d",
                   window_cycles, window_tx_bytes, window_rx_bytes, pool_start, pool_end));

    stop_generators();
    drain_all("workload");
    check_counters("workload", 1'b0, 1'b0);
    check_idle_state("workload");

    tx_mbps = window_tx_bytes * 800 / window_cycles;
    rx_mbps = window_rx_bytes * 800 / window_cycles;
    rx_counts = failures == 0 && model_drops() == 0 && pool_end[8:0] >= pool_start[8:0];
    for (int b = 0; b < BUNDLES; b++)
      if (tm_rx_packets[b] != far_packets_sent[b])
        rx_counts = 1'b0;
    if (!rx_counts) begin
      fail("workload: receive throughput does not count, a packet was lost or the pool shrank");
      rx_mbps = 0;
    end

    read_reg(REG_TX_READ_LATENCY, latency);
    $display("FIGURE tx_mbps %0d", tx_mbps);
    $display("FIGURE rx_mbps %0d", rx_mbps);
    $display("FIGURE tx_buffer_read_cycles %0d", latency[7:0]);
    if (latency[7:0] == 0)
      fail("workload: TX_READ_LATENCY reads zero after traffic");

    // write clears
    write_reg(REG_TX_READ_LATENCY, 32'h0);
    read_reg(REG_TX_READ_LATENCY, value);
    if (value != 0)
      fail($sformatf("workload: TX_READ_LATENCY reads %0d after the clearing write", value));
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++)
      result[8 * i +: 8] = strobe[i] ? new_value[8 * i +: 8] : old_value[8 * i +: 8];
    return result;
  endfunction

  function automatic logic [31:0] bundle_value(logic [31:0] value);
    logic [13:0] mrru;
    logic [8:0]  limit;
    mrru = value[13:0];
    limit = value[24:16];
    if (mrru < 64)
      mrru = 64;
    if (limit > 256)
      limit = 256;
    return {7'h0, limit, 2'h0, mrru};
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] written;
    logic [3:0]  strobe;
    logic [11:0] unmapped[$];

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_reg(REG_TX_READ_LATENCY, 0, "TX_READ_LATENCY at reset");
    expect_reg(REG_TX_PAYLOAD_FREE, PAYLOAD_WORDS, "TX_PAYLOAD_FREE at reset");
    expect_reg(REG_RX_POOL_FREE, POOL_CHUNKS, "RX_POOL_FREE at reset");
    expect_reg(REG_RX_BAD_HEADER, 0, "RX_BAD_HEADER at reset");
    expect_reg(REG_RX_NO_LINK, 0, "RX_NO_LINK at reset");
    for (int l = 0; l < LINKS; l++)
      expect_reg(link_address(l), 0, "LINK_CFG at reset");
    for (int b = 0; b < BUNDLES; b++) begin
      expect_reg(bundle_address(b), {7'h0, 9'(CHUNK_LIMIT_RESET), 2'h0, 14'(MRRU_RESET)}, "BUNDLE_CFG at reset");
      expect_reg(status_address(b), 0, "BUNDLE_STATUS at reset");
      for (int k = 0; k < COUNTERS; k++)
        expect_reg(counter_address(b, k), 0, "counter at reset");
    end

    // every LINK_CFG, all ones then a pattern, in the three AW and W orders
    for (int l = 0; l < LINKS; l++) begin
      axil_order = l % 3;
      axil_response_delay = l % 4;
      write_reg(link_address(l), 32'hFFFF_FFFF);
      expect_reg(link_address(l), 32'h0000_03F1, "LINK_CFG all ones");
      written = random32();
      write_reg(link_address(l), written);
      expect_reg(link_address(l), written & 32'h0000_03F1, "LINK_CFG pattern");
    end
    axil_order = 0;
    axil_response_delay = 0;

    // active links follow the enables
    for (int b = 0; b < BUNDLES; b++) begin
      expected = 0;
      for (int l = 0; l < LINKS; l++) begin
        read_reg(link_address(l), value);
        if (value[0] && value[7:4] == 4'(b))
          expected++;
      end
      read_reg(status_address(b), value);
      if (value[6:0] != expected[6:0])
        fail($sformatf("BUNDLE_STATUS[%0d] counts %0d active links, LINK_CFG gives %0d", b, value[6:0], expected));
    end

    // BUNDLE_CFG: all ones, zero, clamps and a pattern
    for (int b = 0; b < BUNDLES; b++) begin
      write_reg(bundle_address(b), 32'hFFFF_FFFF);
      expect_reg(bundle_address(b), 32'h0100_3FFF, "BUNDLE_CFG all ones, CHUNK_LIMIT clamp");
      write_reg(bundle_address(b), 32'h0000_0000);
      expect_reg(bundle_address(b), 32'h0000_0040, "BUNDLE_CFG zero, MRRU clamp");
      write_reg(bundle_address(b), 32'h0101_003F);
      expect_reg(bundle_address(b), 32'h0100_0040, "BUNDLE_CFG 257 and 63");
      write_reg(bundle_address(b), 32'h0100_0040);
      expect_reg(bundle_address(b), 32'h0100_0040, "BUNDLE_CFG 256 and 64");
      written = random32();
      write_reg(bundle_address(b), written);
      expect_reg(bundle_address(b), bundle_value(written), "BUNDLE_CFG pattern");
    end

    // byte strobes
    for (int i = 0; i < 32; i++) begin
      bit done;
      int link;
      int bundle;
      strobe = 4'(random32());
      written = random32();
      link = random_range(0, LINKS - 1);
      read_reg(link_address(link), value);
      axil_write(link_address(link), written, strobe, done);
      expect_reg(link_address(link), merge(value, written, strobe) & 32'h0000_03F1, "LINK_CFG strobes");
      bundle = random_range(0, BUNDLES - 1);
      read_reg(bundle_address(bundle), value);
      axil_write(bundle_address(bundle), written, strobe, done);
      expect_reg(bundle_address(bundle), bundle_value(merge(value, written, strobe)), "BUNDLE_CFG strobes");
    end

    // read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    write_reg(REG_CONFIG, 32'h0);
    expect_reg(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    write_reg(REG_TX_PAYLOAD_FREE, 32'h0);
    expect_reg(REG_TX_PAYLOAD_FREE, PAYLOAD_WORDS, "TX_PAYLOAD_FREE after a write");
    write_reg(REG_RX_POOL_FREE, 32'h0);
    expect_reg(REG_RX_POOL_FREE, POOL_CHUNKS, "RX_POOL_FREE after a write");
    write_reg(counter_address(3, RX_LOST), 32'h1234_5678);
    expect_reg(counter_address(3, RX_LOST), 0, "counter after a write");
    write_reg(REG_RX_BAD_HEADER, 32'h55);
    expect_reg(REG_RX_BAD_HEADER, 0, "RX_BAD_HEADER after a write");

    // unmapped addresses read zero and change nothing
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h280, 12'h2FC, 12'h300, 12'h3FC,
                 12'h42C, 12'h43C, 12'h7EC, 12'h800, 12'hA00, 12'hFFC};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 0, "unmapped address");
    end

    // configuration kept through those writes
    for (int l = 0; l < LINKS; l++) begin
      read_reg(link_address(l), value);
      if ((value & 32'hFFFF_FC0E) != 0)
        fail($sformatf("LINK_CFG[%0d] reserved bits set: 0x%08h", l, value));
    end

    // write and read pending together return the new value
    for (int i = 0; i < 4; i++) begin
      written = random32() & 32'h0000_03F1;
      write_read_together(link_address(8 + i), written, value);
      if (value != written)
        fail($sformatf("read pending with a write of 0x%08h returned 0x%08h", written, value));
      written = bundle_value(random32());
      write_read_together(bundle_address(i), written, value);
      if (value != written)
        fail($sformatf("read pending with a write of 0x%08h returned 0x%08h", written, value));
    end

    // counters, latency and status from a little traffic
    for (int l = 0; l < LINKS; l++)
      write_reg(link_address(l), 32'h0);
    for (int b = 0; b < BUNDLES; b++)
      write_reg(bundle_address(b), {7'h0, 9'(CHUNK_LIMIT_RESET), 2'h0, 14'(MRRU_RESET)});
    forget_state();
    map_links(0, 7, 2, 0);
    far_links_from_shadow();
    for (int i = 0; i < 12; i++) begin
      tm_send(i % 4, random_range(1, 700));
      far_send(i % 4, random_range(1, 700), 128);
    end
    drain_all("registers");
    check_counters("registers", 1'b0, 1'b0);
    check_idle_state("registers");
    read_reg(REG_TX_READ_LATENCY, value);
    if (value[7:0] == 0 || value[31:8] != 0)
      fail($sformatf("TX_READ_LATENCY reads 0x%08h after traffic", value));
    write_reg(REG_TX_READ_LATENCY, 32'h0);
    expect_reg(REG_TX_READ_LATENCY, 0, "TX_READ_LATENCY after the clearing write");
  endtask

  // ==========================================================================
  // Core reset alone in traffic
  // ==========================================================================

  task automatic test_reset_core();
    logic [31:0] value;
    bit          done;
    bit          read_done;
    logic [31:0] read_value;
    longint      accepted_before;

    standard_map();
    for (int b = 0; b < BUNDLES; b++)
      far_sequence[b] = 32'hC0_0000 + 977 * b;
    generator_sizes(64, 900, 64, 900, 128);
    for (int b = 0; b < 8; b++) begin
      gen_tx_on[b] = 1'b1;
      gen_rx_on[b] = 1'b1;
    end
    start_generators();
    core_cycles(3000 + random_range(0, 200));

    // reset in traffic; the models drop everything in flight
    rst_core_n = 1'b0;
    forget_state();
    for (int b = 0; b < BUNDLES; b++) begin
      tm_rx_packets[b] = 0;
      far_packets_sent[b] = 0;
    end
    far_links_from_shadow();
    for (int b = 0; b < BUNDLES; b++)
      far_links[b].delete();
    for (int l = 0; l < LINKS; l++)
      far_links[l / 4].push_back(l);
    stop_generators();
    core_cycles(1);
    tm_tx_queue.delete();
    tm_send(0, 100);
    far_queue.delete();
    far_send(0, 200, 64);
    read_done = 1'b0;
    fork
      begin
        axil_read(link_address(0), read_value, read_done);
      end
    join_none
    core_cycles(24);

    // accesses from the first cycle after the reset
    @(posedge clk_core);
    rst_core_n = 1'b1;
    accepted_before = tm_tx_packets_total;
    core_cycles(400);
    if (!read_done || read_value != 0)
      fail($sformatf("AXI4-Lite read across the core reset: done %0d, value 0x%08h", read_done, read_value));
    if (tm_tx_packets_total == accepted_before)
      fail("the packet offered at the core reset was never accepted");
    if (far_queue.size() > 0 || far_busy)
      fail("the fragments offered at the core reset were never accepted");

    // configuration and state back at reset values
    for (int l = 0; l < LINKS; l++)
      expect_reg(link_address(l), 0, "LINK_CFG after core reset");
    for (int b = 0; b < BUNDLES; b++) begin
      expect_reg(bundle_address(b), {7'h0, 9'(CHUNK_LIMIT_RESET), 2'h0, 14'(MRRU_RESET)}, "BUNDLE_CFG after core reset");
      expect_reg(status_address(b), 0, "BUNDLE_STATUS after core reset");
    end
    check_counters("after core reset", 1'b0, 1'b0);
    expect_reg(REG_TX_PAYLOAD_FREE, PAYLOAD_WORDS, "TX_PAYLOAD_FREE after core reset");
    expect_reg(REG_RX_POOL_FREE, POOL_CHUNKS, "RX_POOL_FREE after core reset");

    // traffic again, far end still far from zero
    standard_map();
    start_generators();
    core_cycles(6000);
    stop_generators();
    drain_all("core reset");
    check_counters("core reset", 1'b0, 1'b0);
    check_idle_state("core reset");
    for (int b = 0; b < 8; b++)
      if (tm_rx_packets[b] == 0 || tx.packets_seen[b] == 0)
        fail($sformatf("bundle %0d carried no traffic after the core reset", b));
  endtask

  // ==========================================================================
  // AXI4-Lite reset alone
  // ==========================================================================

  task automatic test_reset_axil();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [11:0] address;
    bit          done;
    bit          write_done;
    int          bundle;
    int          link;
    int          whole;
    int          kept;

    map_links(0, 15, 4, 0);
    far_links_from_shadow();
    generator_sizes(64, 1200, 64, 1200, 256);
    for (int b = 0; b < 4; b++) begin
      gen_tx_on[b] = 1'b1;
      gen_rx_on[b] = 1'b1;
    end
    start_generators();
    whole = 0;
    kept = 0;

    for (int i = 0; i < 24; i++) begin
      // a register that no traffic uses, with every byte changing
      if (i % 2 == 0) begin
        bundle = 8 + (i / 2) % 8;
        address = bundle_address(bundle);
        old_value = {7'h0, 9'(cfg_limit[bundle]), 2'h0, 14'(cfg_mrru[bundle])};
        new_value = bundle_value(old_value ^ 32'h00FF_3FFF);
      end else begin
        link = 40 + i;
        address = link_address(link);
        old_value = {22'h0, 2'(cfg_rate[link]), 4'(cfg_bundle[link]), 3'h0, cfg_enable[link]};
        new_value = old_value ^ 32'h0000_03F1;
      end
      axil_order = i % 3;
      write_done = 1'b0;
      fork
        begin
          axil_write(address, new_value, 4'hF, write_done);
        end
      join_none
      axil_cycles(i % 8);
      #(1ns * random_range(0, 15));
      rst_axil_n = 1'b0;
      axil_cycles(4);
      @(posedge clk_axil);
      #(1ns);
      rst_axil_n = 1'b1;
      while (axil_current != null || axil_queue.size() > 0)
        @(posedge clk_axil);

      // access in the first cycle after the reset
      read_reg(address, value);
      if (value == new_value) begin
        whole++;
      end else if (value == old_value) begin
        kept++;
      end else begin
        fail($sformatf("register 0x%03h half written across an AXI4-Lite reset: 0x%08h, old 0x%08h, new 0x%08h",
                       address, value, old_value, new_value));
      end
      if (i % 2 == 0) begin
        cfg_mrru[bundle] = value[13:0];
        cfg_limit[bundle] = value[24:16];
        rx.mrru[bundle] = value[13:0];
        rx.chunk_limit[bundle] = value[24:16];
      end else begin
        cfg_enable[link] = value[0];
        cfg_bundle[link] = value[7:4];
        cfg_rate[link] = value[9:8];
        rx.set_link(link, value[0], value[7:4]);
        if (value[0])
          tx.allowed[link][value[7:4]] = 1'b1;
      end
    end
    axil_order = 0;
    note($sformatf("writes across an AXI4-Lite reset: %0d completed, %0d abandoned", whole, kept));

    stop_generators();
    drain_all("AXI4-Lite reset");
    check_counters("AXI4-Lite reset", 1'b0, 1'b0);
    check_idle_state("AXI4-Lite reset");
  endtask

  // ==========================================================================
  // Framer reset alone in traffic
  // ==========================================================================

  task automatic test_reset_fr();
    logic [31:0] value;
    longint      fifo_lost;
    longint      dropped;
    longint      gaps;
    int          cut;

    standard_map();
    generator_sizes(64, 1500, 64, 1500, 192);
    for (int b = 0; b < BUNDLES; b++) begin
      gen_tx_on[b] = 1'b1;
      gen_rx_on[b] = 1'b1;
    end
    start_generators();
    core_cycles(4000 + random_range(0, 300));

    // Packets in flight may lose a fragment on either side, so they become
    // optional, and so do the last fragments that may still sit in the
    // receive FIFO when it is flushed.
    @(posedge clk_fr);
    #(1.3ns);
    rst_fr_n = 1'b0;
    note("framer reset asserted");
    for (int b = 0; b < BUNDLES; b++)
      for (int i = 0; i < tx.expected[b].size(); i++)
        tx.expected[b][i].optional = 1'b1;
    cut = rx_recent.size() > 20 ? rx_recent.size() - 20 : 0;
    for (int i = cut; i < rx_recent.size(); i++)
      rx_recent[i].uncertain = 1'b1;
    for (int b = 0; b < BUNDLES; b++)
      for (int i = 0; i < rx.released[b].size(); i++)
        rx.released[b][i].optional = 1'b1;
    fr_cycles(12);
    @(posedge clk_fr);
    #(1.3ns);
    rst_fr_n = 1'b1;

    // traffic on, then drained
    core_cycles(6000);
    stop_generators();
    far_flush_round();
    wait_far_empty();
    wait_tx_ring_empty("framer reset");
    for (int b = 0; b < BUNDLES; b++)
      tx.flush(b);
    drain_all("framer reset");

    gaps = 0;
    fifo_lost = 0;
    dropped = 0;
    for (int b = 0; b < BUNDLES; b++) begin
      gaps += tx.gaps[b];
      read_reg(counter_address(b, TX_DROP_RESET), value);
      dropped += value;
      tx_count[b][TX_DROP_RESET] = value;
      read_reg(counter_address(b, TX_FRAGMENTS), value);
      fifo_lost += longint'(value) - tx.fragments_seen[b];
    end
    note($sformatf("framer reset: %0d sequence numbers missing on fr_tx_, %0d dropped at the fragmenter, %0d lost in the egress FIFO",
                   gaps, dropped, fifo_lost));
    // one or both of the fragments in flight behind the prefetch
    if (dropped < 1 || dropped > 2)
      fail($sformatf("framer reset in traffic: TX_DROP_RESET adds up to %0d, expected the fragments in flight", dropped));
    if (fifo_lost < 0 || fifo_lost > 8)
      fail($sformatf("framer reset: %0d fragments counted in TX_FRAGMENTS never reached fr_tx_", fifo_lost));
    if (gaps != dropped + fifo_lost)
      fail($sformatf("framer reset: %0d sequence numbers missing, but %0d dropped and %0d lost in the FIFO",
                     gaps, dropped, fifo_lost));
    for (int b = 0; b < BUNDLES; b++)
      if (tx.packets_seen[b] == 0 || tm_rx_packets[b] == 0)
        fail($sformatf("bundle %0d carried no traffic across the framer reset", b));
    expect_reg(REG_TX_PAYLOAD_FREE, PAYLOAD_WORDS, "TX_PAYLOAD_FREE after framer reset");
    check_counters("framer reset", 1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Receive loss, size and format cases
  // ==========================================================================

  task automatic far_pieces(int bundle, int sizes[$], int skip);
    fragment item;
    int      link;
    foreach (sizes[i]) begin
      link = far_links[bundle][far_turn[bundle] % far_links[bundle].size()];
      far_turn[bundle]++;
      item = far_fragment(link, far_sequence[bundle], i == 0, i == sizes.size() - 1, sizes[i]);
      item.bundle = bundle;
      far_sequence[bundle] = (far_sequence[bundle] + 1) & SEQ_MASK;
      if (i != skip)
        far_queue.push_back(item);
    end
  endtask

  task automatic test_rx_loss();
    fragment item;
    fragment copy;
    int      sizes[$];
    int      lost_at;

    tm_rx_ready_percent = 80;

    // one lost fragment in a 64-link bundle
    for (int l = 0; l < LINKS; l++)
      set_link(l, 1'b1, 0, 0);
    set_bundle(0, 4096, 200);
    far_links_from_shadow();
    for (int p = 0; p < 40; p++) begin
      sizes.delete();
      for (int i = 0; i < 16; i++)
        sizes.push_back(i == 15 ? 40 : 64);
      far_pieces(0, sizes, p == 7 ? 9 : -1);
    end
    wait_far_empty();
    wait_rx_drained(50000, "64-link bundle");
    if (rx.counter[0][RX_LOST] != 1 || rx.counter[0][RX_PACKETS] != 39)
      fail($sformatf("model: 64-link bundle lost %0d and passed %0d", rx.counter[0][RX_LOST], rx.counter[0][RX_PACKETS]));
    check_counters("64-link bundle", 1'b0, 1'b0);
    check_idle_state("64-link bundle");

    // four bundles of four links from here on
    unmap_all();
    set_bundle(0, 1500, 64);
    map_links(0, 15, 4, 0);
    far_links_from_shadow();

    // middle fragment lost after B, then traffic goes on
    for (int p = 0; p < 6; p++)
      far_pieces(1, '{128, 128, 128, 77}, p == 2 ? 1 : -1);
    // B fragment lost, and E fragment lost
    for (int p = 0; p < 6; p++)
      far_pieces(2, '{96, 96, 96, 96}, p == 1 ? 0 : (p == 3 ? 3 : -1));
    wait_far_empty();
    wait_rx_drained(50000, "lost middle fragment");

    // oversize packets on receive
    set_bundle(3, 1000, 64);
    far_pieces(3, '{512, 488}, -1);
    far_pieces(3, '{512, 489}, -1);
    far_pieces(3, '{1000}, -1);
    far_pieces(3, '{1001}, -1);
    far_pieces(3, '{64, 64, 64}, -1);
    wait_far_empty();
    wait_rx_drained(50000, "oversize");

    // odd lengths through the byte realigner
    for (int p = 0; p < 30; p++) begin
      sizes.delete();
      for (int i = random_range(1, 6); i > 0; i--)
        sizes.push_back(random_range(1, 300));
      far_pieces(p % 4, sizes, -1);
    end
    wait_far_empty();
    wait_rx_drained(50000, "odd lengths");

    // format drops, a disabled link, duplicates and late fragments
    item = far_fragment(1, far_sequence[1], 1'b1, 1'b1, 40);
    item.header[2] = 8'h21;
    far_queue.push_back(item);
    item = far_fragment(1, far_sequence[1], 1'b1, 1'b1, 0);
    far_queue.push_back(item);
    item = far_fragment(1, 0, 1'b0, 1'b1, 8);
    item.stray = 1'b1;
    far_queue.push_back(item);
    item = far_fragment(1, far_sequence[1], 1'b1, 1'b1, 2048);
    far_queue.push_back(item);
    item = far_fragment(40, far_sequence[1], 1'b1, 1'b1, 100);
    far_queue.push_back(item);
    far_pieces(1, '{200, 50}, -1);
    wait_far_empty();
    item = far_fragment(far_links[1][0], far_sequence[1], 1'b1, 1'b0, 64);
    far_queue.push_back(item);
    copy = far_fragment(far_links[1][0], far_sequence[1], 1'b1, 1'b0, 64);
    far_queue.push_back(copy);
    far_sequence[1] = (far_sequence[1] + 1) & SEQ_MASK;
    item = far_fragment(far_links[1][1], far_sequence[1], 1'b0, 1'b1, 30);
    far_queue.push_back(item);
    far_sequence[1] = (far_sequence[1] + 1) & SEQ_MASK;
    item = far_fragment(far_links[1][2], (far_sequence[1] - 5) & SEQ_MASK, 1'b1, 1'b1, 30);
    far_queue.push_back(item);
    far_pieces(1, '{100}, -1);
    wait_far_empty();
    wait_rx_drained(50000, "format drops");
    tm_rx_ready_percent = 100;
    core_cycles(200);
    check_counters("receive loss", 1'b0, 1'b0);
    check_idle_state("receive loss");
  endtask

  // ==========================================================================
  // Receive pool and window pressure
  // ==========================================================================

  task automatic test_rx_pool();
    int      limit;
    int      low_run;
    int      longest_low;
    fragment_list pieces;

    // silent link in bundle 0, which may fill the pool, while 1 to 3 go on
    map_links(0, 15, 4, 0);
    far_links_from_shadow();
    set_bundle(0, 4096, 256);
    far_links[0].delete();
    far_links[0] = '{0, 1, 2, 3};
    generator_sizes(64, 64, 200, 600, 64);
    for (int b = 1; b < 4; b++)
      gen_rx_on[b] = 1'b1;
    start_generators();
    for (int p = 0; p < 120; p++) begin
      pieces = far_cut(0, 2048, 512);
      foreach (pieces[i]) begin
        if (pieces[i].link != 3)
          far_queue.push_back(pieces[i]);
      end
      fr_cycles(random_range(100, 300));
    end
    core_cycles(2000);
    stop_generators();
    wait_far_empty();
    wait_rx_drained(50000, "silent link");
    if (rx.counter[0][RX_PACKETS] != 0 || rx.pool_free > 20)
      note($sformatf("model: silent-link bundle passed %0d packets, pool free %0d", rx.counter[0][RX_PACKETS], rx.pool_free));
    for (int b = 1; b < 4; b++)
      if (tm_rx_packets[b] != far_packets_sent[b])
        fail($sformatf("bundle %0d delivered %0d of %0d packets beside the silent link", b, tm_rx_packets[b], far_packets_sent[b]));
    check_counters("silent link", 1'b0, 1'b0);
    check_idle_state("silent link");

    // eight bundles behind silent links empty the pool, a ninth goes on
    unmap_all();
    for (int b = 0; b < BUNDLES; b++)
      set_bundle(b, 1500, 40);
    map_links(0, 17, 2, 0);
    far_links_from_shadow();
    for (int round = 0; round < 50; round++) begin
      for (int b = 0; b < 8; b++) begin
        pieces = far_cut(b, 256, 128);
        foreach (pieces[i])
          if (pieces[i].link % 2 == 0)
            far_queue.push_back(pieces[i]);
      end
    end
    wait_far_empty();
    if (rx.pool_free != 0)
      note($sformatf("model: pool holds %0d free chunks before the ninth bundle", rx.pool_free));
    for (int p = 0; p < 20; p++)
      far_send(8, 128, 64);
    wait_far_empty();
    wait_rx_drained(50000, "ninth bundle");
    if (rx.counter[8][RX_PACKETS] != 20)
      fail($sformatf("model: ninth bundle passed %0d of 20 packets", rx.counter[8][RX_PACKETS]));
    check_counters("empty pool", 1'b0, 1'b0);
    check_idle_state("empty pool");

    // tm_rx_ held while complete packets pile up past the window
    unmap_all();
    set_bundle(0, 1500, 256);
    set_link(0, 1'b1, 0, 0);
    far_links_from_shadow();
    tm_rx_hold = 1'b1;
    for (int p = 0; p < 80; p++)
      far_send(0, 64, 64);
    longest_low = 0;
    low_run = 0;
    repeat (6000) begin
      @(posedge clk_fr);
      if (fr_rx_valid === 1'b1 && fr_rx_ready !== 1'b1)
        low_run++;
      else
        low_run = 0;
      if (low_run > longest_low)
        longest_low = low_run;
    end
    if (longest_low < 1000)
      fail($sformatf("fr_rx_ready never held off the far end with tm_rx_ stopped (longest %0d cycles)", longest_low));
    tm_rx_hold = 1'b0;
    wait_far_empty();
    wait_rx_drained(50000, "tm_rx_ held");
    if (rx.counter[0][RX_PACKETS] != 80)
      fail($sformatf("model: %0d of 80 piled-up packets kept", rx.counter[0][RX_PACKETS]));
    check_counters("tm_rx_ held", 1'b0, 1'b0);
    check_idle_state("tm_rx_ held");

    // 1,500 bytes in 72-byte fragments within the sizing rule's limit
    limit = 2 * ((1500 + 64) / 65) + 1;
    unmap_all();
    set_bundle(5, 1500, limit);
    map_links(20, 23, 4, 5);
    far_links_from_shadow();
    for (int p = 0; p < 6; p++)
      far_send(5, 1500, 72);
    wait_far_empty();
    wait_rx_drained(50000, "1500 bytes in 72-byte fragments");
    if (rx.counter[5][RX_PACKETS] != 6)
      fail($sformatf("model: %0d of 6 packets of 1,500 bytes kept with CHUNK_LIMIT %0d", rx.counter[5][RX_PACKETS], limit));
    check_counters("sizing rule", 1'b0, 1'b0);
    check_idle_state("sizing rule");
  endtask

  // ==========================================================================
  // Transmit drops while other bundles carry traffic
  // ==========================================================================

  task automatic test_tx_drops();
    longint truncated;
    logic [31:0] value;

    map_links(0, 11, 4, 1);
    set_link(24, 1'b1, 6, 0);
    far_links_from_shadow();
    generator_sizes(40, 1500, 40, 1000, 128);
    for (int b = 1; b < 4; b++) begin
      gen_tx_on[b] = 1'b1;
      gen_rx_on[b] = 1'b1;
    end
    start_generators();
    core_cycles(1000);

    // no active link, size over the MRRU and over the payload area
    tm_send(5, 300);
    tm_send(5, 64);
    set_bundle(7, 16383, 64);
    set_link(28, 1'b1, 7, 0);
    set_link(29, 1'b1, 7, 0);
    tm_send(7, PAYLOAD_BYTES + 1);
    tm_send(7, PAYLOAD_BYTES);
    tm_send(7, 333);
    set_bundle(6, 16383, 64);
    tm_send(6, 9000);
    wait_tx_bundle(7);
    set_bundle(7, 600, 64);
    tm_send(7, 600);
    tm_send(7, 601);
    wait_tx_bundle(7);
    wait_tx_bundle(6);

    // a bundle losing its last link while its packet is being cut
    begin
      packet item;
      longint accepted;
      item = make_tx_packet(6, 14000);
      item.optional = 1'b1;
      accepted = tx_count[6][TX_PACKETS];
      tm_tx_queue.push_back(item);
      while (tx_count[6][TX_PACKETS] == accepted)
        @(posedge clk_core);
    end
    core_cycles(40);
    set_link(24, 1'b0, 6, 0);
    core_cycles(3000);
    tm_send(6, 100);

    stop_generators();
    wait_far_empty();
    wait_tx_ring_empty("transmit drops");
    tx.flush(6);
    drain_all("transmit drops");
    read_reg(counter_address(6, TX_DROP_NOLINK), value);
    truncated = tx.truncated[6];
    note($sformatf("bundle 6: %0d packet cut short, TX_DROP_NOLINK %0d", truncated, value));
    if (value != 32'(truncated + 1))
      fail($sformatf("bundle 6: TX_DROP_NOLINK %0d after %0d packet cut short and one sent with no link", value, truncated));
    tx_count[6][TX_DROP_NOLINK] = value;
    if (tx.expected[5].size() != 0 || tx.expected[7].size() != 0)
      fail("transmit drops: a packet that must be dropped is still expected");
    check_counters("transmit drops", 1'b0, 1'b0);
    check_idle_state("transmit drops");
  endtask

  // ==========================================================================
  // Balancer, scheduler and buffer under pressure
  // ==========================================================================

  task automatic test_tx_balance();
    longint low;
    longint total;

    // rate classes that let E leave before B, with the buffer kept full
    set_link(0, 1'b1, 0, 0);
    set_link(1, 1'b1, 0, 3);
    set_link(2, 1'b1, 1, 3);
    set_link(3, 1'b1, 1, 0);
    for (int l = 8; l < 12; l++)
      set_link(l, 1'b1, 2, l - 8);
    far_links_from_shadow();
    fr_tx_ready_percent = 40;
    generator_sizes(129, 1100, 64, 64, 64);
    gen_tx_on[0] = 1'b1;
    gen_tx_on[1] = 1'b1;
    gen_tx_on[2] = 1'b1;
    start_generators();
    core_cycles(12000);
    fr_tx_ready_percent = 10;
    core_cycles(6000);
    fr_tx_ready_percent = 100;
    stop_generators();
    drain_all("rate classes");
    note($sformatf("trimmed inner fragments so far: %0d", tx.trimmed));

    // trims with unequal backlogs: short fragments fill some queues
    generators_off();
    gen_tx_on[2] = 1'b1;
    generator_sizes(300, 520, 64, 64, 64);
    fr_tx_ready_percent = 25;
    start_generators();
    core_cycles(15000);
    fr_tx_ready_percent = 100;
    stop_generators();
    drain_all("trims");
    note($sformatf("trimmed inner fragments: %0d", tx.trimmed));
    check_counters("rate classes and trims", 1'b0, 1'b0);

    // single-fragment packets at moderate load spread over the bundle
    generators_off();
    map_links(12, 15, 4, 3);
    for (int l = 12; l < 16; l++)
      tx.link_fragments[l] = 0;
    tm_tx_gap_percent = 0;
    for (int p = 0; p < 200; p++) begin
      tm_send(3, 64);
      core_cycles(40);
    end
    drain_all("spread");
    total = 0;
    low = 200;
    for (int l = 12; l < 16; l++) begin
      total += tx.link_fragments[l];
      if (tx.link_fragments[l] < low)
        low = tx.link_fragments[l];
    end
    note($sformatf("spread over links 12 to 15: %0d %0d %0d %0d", tx.link_fragments[12], tx.link_fragments[13],
                   tx.link_fragments[14], tx.link_fragments[15]));
    if (total != 200 || low < 25)
      fail($sformatf("single-fragment packets at moderate load: link 12 to 15 least used %0d times of %0d", low, total));

    // both link-queue macros busy, enqueues against dequeues at full rate
    unmap_all();
    standard_map();
    generators_off();
    for (int b = 0; b < BUNDLES; b++)
      gen_tx_on[b] = 1'b1;
    generator_sizes(64, 72, 64, 64, 64);
    start_generators();
    core_cycles(8000);
    generator_sizes(1, 600, 64, 64, 64);
    core_cycles(8000);
    stop_generators();
    drain_all("queue collisions");
    check_counters("balancer", 1'b0, 1'b0);
    check_idle_state("balancer");
  endtask

  // ==========================================================================
  // Configuration changes in traffic
  // ==========================================================================

  task automatic test_config();
    fragment_list pieces;
    logic [31:0] value;

    map_links(0, 15, 4, 0);
    map_links(16, 17, 2, 4);
    far_links_from_shadow();
    generator_sizes(40, 1400, 40, 1200, 128);
    for (int b = 0; b < 5; b++) begin
      gen_tx_on[b] = 1'b1;
      gen_rx_on[b] = 1'b1;
    end
    fr_tx_ready_percent = 70;
    tm_tx_share_known = 1'b0;
    start_generators();
    core_cycles(3000);

    // remap link 3 from bundle 0 to bundle 1
    rx_quiet(0);
    rx_quiet(1);
    set_link(3, 1'b1, 1, 0);
    far_links_from_shadow();
    gen_rx_on[0] = 1'b1;
    gen_rx_on[1] = 1'b1;
    core_cycles(3000);

    // disable link 6 of bundle 1
    rx_quiet(1);
    set_link(6, 1'b0, 1, 0);
    far_links_from_shadow();
    gen_rx_on[1] = 1'b1;
    core_cycles(3000);

    // rate classes change under traffic
    for (int l = 8; l < 12; l++)
      set_link(l, 1'b1, 2, 3 - (l - 8));
    core_cycles(3000);

    // link added to a running bundle while fragments wait on slower links
    set_link(16, 1'b1, 4, 0);
    set_link(17, 1'b1, 4, 0);
    fr_tx_ready_percent = 30;
    rx_quiet(4);
    tm_send(4, 1400);
    tm_send(4, 1400);
    core_cycles(60);
    set_link(18, 1'b1, 4, 3);
    far_links_from_shadow();
    gen_rx_on[4] = 1'b1;
    core_cycles(3000);
    fr_tx_ready_percent = 70;

    // link added to a live receive bundle that holds part of a packet
    rx_quiet(2);
    pieces = far_cut(2, 512, 128);
    far_queue.push_back(pieces[0]);
    far_queue.push_back(pieces[1]);
    wait_far_bundle(2);
    set_link(19, 1'b1, 2, 0);
    far_links_from_shadow();
    far_queue.push_back(pieces[2]);
    far_queue.push_back(pieces[3]);
    wait_far_bundle(2);
    gen_rx_on[2] = 1'b1;
    core_cycles(3000);

    // MRRU on both sides
    rx_quiet(3);
    gen_tx_on[3] = 1'b0;
    wait_tx_bundle(3);
    set_bundle(3, 300, 64);
    tm_send(3, 300);
    tm_send(3, 301);
    far_pieces(3, '{200, 100}, -1);
    far_pieces(3, '{200, 101}, -1);
    wait_far_bundle(3);
    wait_tx_bundle(3);
    begin
      logic [31:0] dropped;
      int tries;
      tries = 0;
      do begin
        read_reg(counter_address(3, RX_DROP_MRRU), dropped);
        tries++;
      end while (dropped != 32'(rx.counter[3][RX_DROP_MRRU]) && tries < 200);
    end
    set_bundle(3, 1500, 64);
    gen_rx_on[3] = 1'b1;
    gen_tx_on[3] = 1'b1;
    core_cycles(3000);

    fr_tx_ready_percent = 100;
    stop_generators();
    drain_all("configuration");
    check_counters("configuration", 1'b0, 1'b0);
    check_idle_state("configuration");
  endtask
