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
    core_cycles(200);
  endtask

  // every link in bundles of four, links 4b to 4b+3 in bundle b
  task automatic standard_map();
    map_links(0, link_count - 1, 4, 0);
    far_links_from_shadow();
  endtask

  // both generators on for every bundle with a link, up to the given bundle
  function automatic void traffic_on(int bundles);
    for (int b = 0; b < bundles && b < BUNDLES; b++) begin
      gen_tx_on[b] = far_links[b].size() > 0;
      gen_rx_on[b] = far_links[b].size() > 0;
    end
  endfunction

  task automatic unmap_all();
    for (int l = 0; l < LINK_NUMBERS; l++)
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

  task automatic test_workload();
    logic [31:0] pool_after;
    logic [31:0] latency;
    logic [31:0] value;
    longint      tx_mbps;
    longint      rx_mbps;
    bit          rx_counts;

    // 24 links in six bundles of four, so 256-byte packets give 64-byte shares
    map_links(0, 23, 4, 0);
    far_links_from_shadow();
    generator_sizes(256, 256, 256, 256, 64);
    gen_rx_depth = 64;
    traffic_on(BUNDLES);
    start_generators();

    // warm-up, then the steady window
    core_cycles(1500);
    @(posedge clk_fr);
    window_open = 1'b1;
    while (window_open)
      @(posedge clk_fr);
    note($sformatf("window of %0d framer cycles: %0d bytes out, %0d bytes in",
                   window_cycles, window_tx_bytes, window_rx_bytes));

    stop_generators();
    drain_all("workload");
    check_counters("workload", 1'b0, 1'b0);
    check_idle_state("workload");

    // The pool rule is judged after the drain, not from reads at the window's
    // two ends. A single read moves with the phase of the packets in flight
    // by a chunk or two with no leak. With no drop and every packet out, a
    // pool back at all 256 chunks shows that the window lost none, and a
    // receive side that fell behind would have held fr_rx_ready low and cut
    // the receive figure instead.
    read_reg(REG_RX_POOL_FREE, pool_after);

    tx_mbps = window_tx_bytes * 800 / window_cycles;
    rx_mbps = window_rx_bytes * 800 / window_cycles;
    rx_counts = failures == 0 && model_drops() == 0 && pool_after == POOL_CHUNKS;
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
    if (u_latency.report("both paths at full load") != 0)
      fail("workload: a latency sample lost its packet");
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

  function automatic logic [31:0] link_mask(int link);
    return link < link_count ? 32'h0000_03F1 : 32'h0;
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] written;
    logic [3:0]  strobe;
    logic [11:0] unmapped[$];
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] link_values[LINK_NUMBERS];

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONFIG, config_value(link_count), "CONFIG");
    expect_reg(REG_TX_READ_LATENCY, 0, "TX_READ_LATENCY at reset");
    expect_reg(REG_TX_PAYLOAD_FREE, PAYLOAD_WORDS, "TX_PAYLOAD_FREE at reset");
    expect_reg(REG_RX_POOL_FREE, POOL_CHUNKS, "RX_POOL_FREE at reset");
    expect_reg(REG_RX_BAD_HEADER, 0, "RX_BAD_HEADER at reset");
    expect_reg(REG_RX_NO_LINK, 0, "RX_NO_LINK at reset");
    addresses.delete();
    values.delete();
    for (int l = 0; l < LINK_NUMBERS; l++) begin
      addresses.push_back(link_address(l));
      values.push_back(0);
    end
    expect_regs(addresses, values, "LINK_CFG at reset");
    for (int b = 0; b < BUNDLES; b++) begin
      expect_reg(bundle_address(b), {7'h0, 9'(CHUNK_LIMIT_RESET), 2'h0, 14'(MRRU_RESET)}, "BUNDLE_CFG at reset");
      expect_reg(status_address(b), 0, "BUNDLE_STATUS at reset");
      addresses.delete();
      values.delete();
      for (int k = 0; k < COUNTERS; k++) begin
        addresses.push_back(counter_address(b, k));
        values.push_back(0);
      end
      expect_regs(addresses, values, "counter at reset");
    end

    // every LINK_CFG, all ones then a pattern, in the three AW and W orders;
    // links from the link count up do not exist and keep reading zero
    for (int l = 0; l < LINK_NUMBERS; l++) begin
      axil_order = l % 3;
      axil_response_delay = l % 4;
      write_reg(link_address(l), 32'hFFFF_FFFF);
      expect_reg(link_address(l), link_mask(l), "LINK_CFG all ones");
      written = random32();
      write_reg(link_address(l), written);
      expect_reg(link_address(l), written & link_mask(l), "LINK_CFG pattern");
    end
    axil_order = 0;
    axil_response_delay = 0;

    // active links follow the enables
    addresses.delete();
    for (int l = 0; l < link_count; l++)
      addresses.push_back(link_address(l));
    read_regs(addresses, values);
    for (int l = 0; l < link_count; l++)
      link_values[l] = values[l];
    for (int b = 0; b < BUNDLES; b++) begin
      expected = 0;
      for (int l = 0; l < link_count; l++)
        if (link_values[l][0] && link_values[l][7:4] == 4'(b))
          expected++;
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
    for (int i = 0; i < 16; i++) begin
      bit done;
      int link;
      int bundle;
      strobe = 4'(random32());
      written = random32();
      link = random_range(0, LINK_NUMBERS - 1);
      read_reg(link_address(link), value);
      axil_write(link_address(link), written, strobe, done);
      expect_reg(link_address(link), merge(value, written, strobe) & link_mask(link), "LINK_CFG strobes");
      bundle = random_range(0, BUNDLES - 1);
      read_reg(bundle_address(bundle), value);
      axil_write(bundle_address(bundle), written, strobe, done);
      expect_reg(bundle_address(bundle), bundle_value(merge(value, written, strobe)), "BUNDLE_CFG strobes");
    end

    // read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    write_reg(REG_CONFIG, 32'h0);
    expect_reg(REG_CONFIG, config_value(link_count), "CONFIG after a write");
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
    addresses.delete();
    for (int l = 0; l < LINK_NUMBERS; l++)
      addresses.push_back(link_address(l));
    read_regs(addresses, values);
    for (int l = 0; l < LINK_NUMBERS; l++)
      if ((values[l] & 32'hFFFF_FC0E) != 0)
        fail($sformatf("LINK_CFG[%0d] reserved bits set: 0x%08h", l, values[l]));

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

    // counters, latency and status from a little traffic on every bundle
    for (int l = 0; l < LINK_NUMBERS; l++)
      write_reg(link_address(l), 32'h0);
    for (int b = 0; b < BUNDLES; b++)
      write_reg(bundle_address(b), {7'h0, 9'(CHUNK_LIMIT_RESET), 2'h0, 14'(MRRU_RESET)});
    forget_state();
    map_links(0, 15, 1, 0);
    map_links(16, 23, 1, 8);
    far_links_from_shadow();
    for (int b = 0; b < BUNDLES; b++) begin
      tm_send(b, random_range(1, 700));
      far_send(b, random_range(1, 700), 128);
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
    logic [11:0] addresses[$];
    logic [31:0] zeros[$];
    logic [31:0] value;
    bit          done;
    bit          read_done;
    logic [31:0] read_value;
    longint      accepted_before;

    standard_map();
    for (int b = 0; b < BUNDLES; b++)
      far_sequence[b] = 32'hC0_0000 + 977 * b;
    generator_sizes(64, 900, 64, 900, 128);
    traffic_on(8);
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
    for (int l = 0; l < link_count; l++)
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
    addresses.delete();
    zeros.delete();
    for (int l = 0; l < link_count; l++) begin
      addresses.push_back(link_address(l));
      zeros.push_back(0);
    end
    expect_regs(addresses, zeros, "LINK_CFG after core reset");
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
    core_cycles(3000);
    stop_generators();
    drain_all("core reset");
    check_counters("core reset", 1'b0, 1'b0);
    check_idle_state("core reset");
    for (int b = 0; b < 6; b++)
      if (tm_rx_packets[b] == 0 || tx.packets_seen[b] == 0)
        fail($sformatf("bundle %0d carried no traffic after the core reset", b));
  endtask

  // ==========================================================================
  // Ports across core resets
  // ==========================================================================

  // fr_rx_valid is held high through fragments of 1,500 bytes, AXI4-Lite
  // writes and reads go back to back and packets of 200 to 900 bytes go in
  // on tm_tx_ while rst_core_n is pulsed for 70 to 400 ns. The block's own
  // assertions flag a transfer that a port takes from the edge at which the
  // core domain enters reset until it has left it, and a beat that the
  // egress FIFO refuses while tx_fragmenter is out of reset, that edge
  // included. The first eight pulses fall at a random phase of the three
  // clocks. The last four fall, with transmit traffic at full rate, at a
  // phase where the third clk_fr edge comes before the third core edge and
  // the second core edge is a clk_axil edge: the AXI4-Lite side then holds
  // the core domain out of reset until the fifth core edge, and the egress
  // FIFO's write side sees its read side close a cycle before that edge.
  // The reset_core run goes on with these rounds.
  // Module-level, because a wait on a local of an automatic task is not
  // kept by every simulator.
  bit ports_axil_stop;
  bit ports_axil_running;

  // Called 250 ps after a core edge: the number of 250 ps steps after that
  // edge at which a falling rst_core_n meets the late phase, or 0 if none
  // does before the next core edge. The clocks' edges are computed from the
  // periods that the bench gives them (the core half period rounds to
  // 3.906 ns at the bench's 1 ps precision; clk_fr rises at 2.7 ns + 10 ns
  // k). Each edge is kept 0.2 ns away from the pin's fall, and the third
  // clk_fr edge at least 0.3 ns before the third core edge.
  function automatic int late_phase_steps();
    real edge_ns;
    real fall_ns;
    real fr_first_ns;
    real core_period_ns;
    core_period_ns = 7.812;
    edge_ns = $realtime - 0.25;
    // the edge just passed rose clk_axil, so the second edge after the fall
    // does too
    if (clk_axil !== 1'b1)
      return 0;
    for (int step = 1; step < 31; step++) begin
      fall_ns = edge_ns + 0.25 * step;
      if (fall_ns > edge_ns + core_period_ns - 0.2)
        return 0;
      fr_first_ns = 2.7 + 10.0 * $ceil((fall_ns - 2.7) / 10.0);
      if (fall_ns - edge_ns >= 0.2 && fr_first_ns - fall_ns >= 0.2
          && fr_first_ns + 20.0 < edge_ns + 3.0 * core_period_ns - 0.3)
        return step;
    end
    return 0;
  endfunction

  task automatic test_reset_ports();
    logic [31:0] bundle_reset_value;
    int steps;

    bundle_reset_value = {7'h0, 9'(CHUNK_LIMIT_RESET), 2'h0, 14'(MRRU_RESET)};
    for (int round = 0; round < 12; round++) begin
      standard_map();
      for (int k = 0; k < 3; k++)
        far_send(round % 4, 1500, 1500);
      for (int k = 0; k < (round < 8 ? 6 : 16); k++)
        tm_send(round % 4, random_range(200, 900));

      // BUNDLE_CFG of bundle 15 rewritten with its reset value, read back at once
      ports_axil_stop = 1'b0;
      ports_axil_running = 1'b1;
      fork
        begin
          logic [31:0] value;
          while (!ports_axil_stop)
            write_read_together(bundle_address(15), bundle_reset_value, value);
          ports_axil_running = 1'b0;
        end
      join_none

      if (round < 8) begin
        core_cycles(random_range(40, 90));
        repeat (random_range(0, 63))
          #(250ps);
      end else begin
        core_cycles(random_range(200, 300));
        do begin
          core_cycles(1);
          #(250ps);
          steps = late_phase_steps();
        end while (steps == 0);
        repeat (steps - 1)
          #(250ps);
      end
      rst_core_n = 1'b0;
      tm_tx_queue.delete();
      forget_state();
      for (int b = 0; b < BUNDLES; b++) begin
        tm_rx_packets[b] = 0;
        far_packets_sent[b] = 0;
      end
      far_links_from_shadow();
      for (int b = 0; b < BUNDLES; b++)
        far_links[b].delete();
      for (int l = 0; l < link_count; l++)
        far_links[l / 4].push_back(l);
      repeat (random_range(280, 1600))
        #(250ps);
      rst_core_n = 1'b1;

      ports_axil_stop = 1'b1;
      wait (!ports_axil_running);
      far_queue.delete();
      wait (!far_busy);
      wait (!tm_tx_busy);
      core_cycles(200);
    end

    // traffic again
    standard_map();
    generator_sizes(64, 900, 64, 900, 128);
    traffic_on(4);
    start_generators();
    core_cycles(2000);
    stop_generators();
    drain_all("core resets at random phases");
    check_counters("core resets at random phases", 1'b0, 1'b0);
    check_idle_state("core resets at random phases");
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
        link = 16 + (i / 2) % (link_count - 16);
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
      repeat (random_range(0, 15))
        #(1ns);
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
    traffic_on(BUNDLES);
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
    core_cycles(3000);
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
      if (gen_tx_on[b] && (tx.packets_seen[b] == 0 || tm_rx_packets[b] == 0))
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

    // one lost fragment in a bundle of every link
    for (int l = 0; l < link_count; l++)
      set_link(l, 1'b1, 0, 0);
    set_bundle(0, 4096, 200);
    far_links_from_shadow();
    for (int p = 0; p < 20; p++) begin
      sizes.delete();
      for (int i = 0; i < 16; i++)
        sizes.push_back(i == 15 ? 40 : 64);
      far_pieces(0, sizes, p == 7 ? 9 : -1);
    end
    wait_far_empty();
    wait_rx_drained(50000, "whole-link bundle");
    if (rx.counter[0][RX_LOST] != 1 || rx.counter[0][RX_PACKETS] != 19)
      fail($sformatf("model: whole-link bundle lost %0d and passed %0d", rx.counter[0][RX_LOST], rx.counter[0][RX_PACKETS]));
    check_counters("whole-link bundle", 1'b0, 1'b0);
    check_idle_state("whole-link bundle");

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

    // One packet of 8 bytes at a time, with nothing behind it, through each
    // entry of the tm_rx_ output queue. An entry that waits for more words
    // than the packet has would hold it for good.
    for (int k = 0; k < 16; k++) begin
      far_pieces(1, '{8}, -1);
      wait_far_empty();
      wait_rx_drained(640, $sformatf("packet of 8 bytes alone, %0d of 16", k + 1));
    end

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
    for (int p = 0; p < 24; p++) begin
      pieces = far_cut(0, 2048, 512);
      foreach (pieces[i]) begin
        if (pieces[i].link != 3)
          far_queue.push_back(pieces[i]);
      end
      fr_cycles(random_range(80, 160));
    end
    core_cycles(1000);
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
    for (int round = 0; round < 20; round++) begin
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

    // Wait out the fill before the window opens, because the 80 fragments
    // take 720 beats to offer. Storage is full after the window's 64
    // fragments, or sooner while bundles 1 to 7 still hold chunks from above.
    fr_cycles(1500);
    longest_low = 0;
    low_run = 0;
    repeat (1500) begin
      @(posedge clk_fr);
      if (fr_rx_valid === 1'b1 && fr_rx_ready !== 1'b1)
        low_run++;
      else
        low_run = 0;
      if (low_run > longest_low)
        longest_low = low_run;
    end
    if (longest_low < 1500)
      fail($sformatf("fr_rx_ready held a waiting fragment off for %0d of 1500 cycles with tm_rx_ stopped and storage full",
                     longest_low));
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

    // Release order: every bundle stores two whole packets while tm_rx_
    // holds off, and they leave in the round, which starts at bundle 0 after
    // a core reset. With sixteen bundles a bundle's first packet has been
    // read by the time its turn comes again, so none is passed over.
    fresh_start();
    for (int b = 0; b < BUNDLES; b++)
      set_link(b, 1'b1, b, 0);
    far_links_from_shadow();
    tm_rx_hold = 1'b1;
    for (int round = 0; round < 2; round++)
      for (int b = 0; b < BUNDLES; b++)
        far_send(b, random_range(64, 256), 256);
    wait_far_empty();
    rx_order_check = 1'b1;
    tm_rx_hold = 1'b0;
    wait_rx_drained(50000, "release order");
    rx_order_check = 1'b0;
    check_counters("release order", 1'b0, 1'b0);
    check_idle_state("release order");
  endtask

  // ==========================================================================
  // Transmit drops while other bundles carry traffic
  // ==========================================================================

  task automatic test_tx_drops();
    longint truncated;
    logic [31:0] value;

    map_links(0, 11, 4, 1);
    set_link(12, 1'b1, 6, 0);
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
    set_link(13, 1'b1, 7, 0);
    set_link(link_count - 1, 1'b1, 7, 0);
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
    set_link(12, 1'b0, 6, 0);
    core_cycles(1000);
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

    // Every packet record taken while the framer holds off, twice, so that
    // the record pointers wrap at a different place each time
    for (int round = 0; round < 2; round++) begin
      longint accepted;
      accepted = tm_tx_packets_total;
      fr_tx_hold = 1'b1;
      for (int p = 0; p < 100; p++)
        tm_send(1, 1 + p % 8);
      core_cycles(1500);
      note($sformatf("packet records: %0d of 100 small packets taken while fr_tx_ready is low",
                     tm_tx_packets_total - accepted));
      if (tm_tx_packets_total - accepted < 64 || tm_tx_packets_total - accepted >= 100)
        fail($sformatf("packet records: %0d of 100 small packets taken while fr_tx_ready is low",
                       tm_tx_packets_total - accepted));
      fr_tx_hold = 1'b0;
      drain_all("packet records");
    end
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
    core_cycles(2000);
    fr_tx_ready_percent = 10;
    core_cycles(1000);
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
    core_cycles(2500);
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
    for (int p = 0; p < 60; p++) begin
      tm_send(3, 64);
      core_cycles(40);
    end
    drain_all("spread");
    total = 0;
    low = 60;
    for (int l = 12; l < 16; l++) begin
      total += tx.link_fragments[l];
      if (tx.link_fragments[l] < low)
        low = tx.link_fragments[l];
    end
    note($sformatf("spread over links 12 to 15: %0d %0d %0d %0d", tx.link_fragments[12], tx.link_fragments[13],
                   tx.link_fragments[14], tx.link_fragments[15]));
    if (total != 60 || low < 12)
      fail($sformatf("single-fragment packets at moderate load: link 12 to 15 least used %0d times of %0d", low, total));

    // both link-queue macros busy, enqueues against dequeues at full rate
    unmap_all();
    standard_map();
    generators_off();
    for (int b = 0; b < BUNDLES; b++)
      gen_tx_on[b] = far_links[b].size() > 0;
    generator_sizes(64, 72, 64, 64, 64);
    start_generators();
    core_cycles(1500);
    generator_sizes(1, 600, 64, 64, 64);
    core_cycles(1500);
    stop_generators();
    drain_all("queue collisions");
    check_counters("balancer", 1'b0, 1'b0);
    check_idle_state("balancer");
    test_service_order();
  endtask

  // Service order of the scheduler across links, each link alone in its
  // bundle. Link 1 queues its fragments while the framer holds off, and the
  // framer holds off again from the header of link 1's fourth fragment. The
  // fifth is fetched by then and the sixth is not, because the fourth is
  // longer than the egress path holds. Links 5 and 18 queue theirs behind
  // that stop, and the links on fr_tx_ must follow the model's round.
  task automatic test_service_order();
    localparam int STOP = 4;
    int lengths_1[$]  = '{512, 512, 400, 456, 336, 488, 360};
    int lengths_5[$]  = '{400, 400, 400, 320};
    int lengths_18[$] = '{200, 200, 200, 264, 344};
    scheduler_model order;
    int expected;

    unmap_all();
    generators_off();
    set_link(1, 1'b1, 9, 0);
    set_link(5, 1'b1, 10, 1);
    set_link(18, 1'b1, 11, 0);
    order = new();
    order.set_class(5, 1);

    // link 1 alone, then a stop inside its fourth fragment
    fr_tx_hold = 1'b1;
    foreach (lengths_1[i]) begin
      tm_send(9, lengths_1[i]);
      order.enqueue(1, lengths_1[i]);
    end
    wait_tm_tx_idle();
    schedule_seen.delete();
    schedule_hold_after = STOP;
    schedule_record = 1'b1;
    fr_tx_hold = 1'b0;
    wait (fr_tx_hold);
    core_cycles(200);

    // the other links join while the scheduler waits
    foreach (lengths_5[i])
      tm_send(10, lengths_5[i]);
    foreach (lengths_18[i])
      tm_send(11, lengths_18[i]);
    wait_tm_tx_idle();
    fr_tx_hold = 1'b0;
    drain_all("service order");
    schedule_record = 1'b0;
    schedule_hold_after = 0;

    foreach (schedule_seen[i]) begin
      if (i == STOP + 1) begin
        foreach (lengths_5[j])
          order.enqueue(5, lengths_5[j]);
        foreach (lengths_18[j])
          order.enqueue(18, lengths_18[j]);
      end
      expected = order.dequeue();
      if (schedule_seen[i] != expected) begin
        fail($sformatf("service order: fragment %0d left on link %0d, the round gives link %0d",
                       i + 1, schedule_seen[i], expected));
        break;
      end
    end
    if (schedule_seen.size() != lengths_1.size() + lengths_5.size() + lengths_18.size())
      fail($sformatf("service order: %0d fragments left on fr_tx_", schedule_seen.size()));
    check_counters("service order", 1'b0, 1'b0);
    check_idle_state("service order");
  endtask

  // every packet offered on tm_tx_ taken, and time for the balancer to cut it
  task automatic wait_tm_tx_idle();
    while (tm_tx_queue.size() > 0 || tm_tx_busy)
      @(posedge clk_core);
    core_cycles(200);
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
    core_cycles(500);

    // remap link 3 from bundle 0 to bundle 1
    rx_quiet(0);
    rx_quiet(1);
    set_link(3, 1'b1, 1, 0);
    far_links_from_shadow();
    gen_rx_on[0] = 1'b1;
    gen_rx_on[1] = 1'b1;
    core_cycles(500);

    // disable link 6 of bundle 1
    rx_quiet(1);
    set_link(6, 1'b0, 1, 0);
    far_links_from_shadow();
    gen_rx_on[1] = 1'b1;
    core_cycles(500);

    // rate classes change under traffic
    for (int l = 8; l < 12; l++)
      set_link(l, 1'b1, 2, 3 - (l - 8));
    core_cycles(500);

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
    core_cycles(500);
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
    core_cycles(500);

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
    core_cycles(500);

    fr_tx_ready_percent = 100;
    stop_generators();
    drain_all("configuration");
    check_counters("configuration", 1'b0, 1'b0);
    check_idle_state("configuration");
  endtask

  // ==========================================================================
  // Receive model counterexamples as directed cases
  // ==========================================================================

  // A core reset between cases, with the models and the shadow cleared
  task automatic fresh_start();
    core_cycles(2);
    #(1.1ns);
    rst_core_n = 1'b0;
    forget_state();
    far_links_from_shadow();
    for (int b = 0; b < BUNDLES; b++)
      tm_rx_packets[b] = 0;
    tm_rx_hold = 1'b0;
    tm_rx_toggle = 0;
    tm_rx_ready_percent = 100;
    far_alternate = 1'b0;
    core_cycles(10);
    #(1.1ns);
    rst_core_n = 1'b1;
    core_cycles(10);
  endtask

  function automatic void far_one(int link, int sequence_number, bit first, bit last, int length);
    fragment item;
    item = far_fragment(link, sequence_number, first, last, length);
    item.bundle = cfg_bundle[link];
    far_queue.push_back(item);
  endfunction

  // Head at the given sequence: one whole fragment just before it, delivered
  task automatic run_at(int link, int head);
    far_one(link, head - 1, 1'b1, 1'b1, 64);
    wait_far_empty();
  endtask

  task automatic check_rx_counters(string what, int bundle);
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    for (int k = RX_FRAGMENTS; k < COUNTERS; k++)
      addresses.push_back(counter_address(bundle, k));
    read_regs(addresses, values);
    for (int k = RX_FRAGMENTS; k < COUNTERS; k++)
      if (values[k - RX_FRAGMENTS] != 32'(rx.counter[bundle][k]))
        fail($sformatf("%s: bundle %0d counter %0d reads %0d, expected %0d", what, bundle, k,
                       values[k - RX_FRAGMENTS], rx.counter[bundle][k]));
    expect_reg(REG_RX_POOL_FREE, 32'(rx.pool_free), {what, ": RX_POOL_FREE"});
  endtask

  // The model's outcome against the case's own expectation
  function automatic void expect_model(string what, int bundle, int packets, int lost, int arrival, int discards);
    if (rx.counter[bundle][RX_PACKETS] != packets || rx.counter[bundle][RX_LOST] != lost
        || rx.counter[bundle][RX_DROP_ARRIVAL] != arrival || rx.counter[bundle][RX_DISCARD] != discards)
      fail($sformatf("%s: model gives %0d packets, %0d lost, %0d arrival drops, %0d discards; the case expects %0d, %0d, %0d, %0d",
                     what, rx.counter[bundle][RX_PACKETS], rx.counter[bundle][RX_LOST],
                     rx.counter[bundle][RX_DROP_ARRIVAL], rx.counter[bundle][RX_DISCARD],
                     packets, lost, arrival, discards));
  endfunction

  task automatic finish_case(string what, int bundle);
    wait_rx_drained(20000, what);
    core_cycles(100);
    check_rx_counters(what, bundle);
  endtask

  // Each case ends with the model's counts against those the case gives,
  // then the design's against the model's.
  task automatic test_counterexamples();
    localparam int STORES = 6;
    string  name;
    int     head;
    int     bundle_head[BUNDLES];
    int     low_run;
    int     longest_low;
    int     expected[4];
    logic [31:0] value;
    longint beats;

    for (int c = 0; c < 15; c++) begin
      fresh_start();
      set_bundle(0, 1500, 47);
      case (c)

        // MC-F1: no minimum rule on an unsynchronized bundle
        0: begin
          name = "MC-F1";
          map_links(0, 1, 2, 0);
          far_one(0, 24'h000101, 1'b0, 1'b1, 64);
          far_one(1, 24'h000102, 1'b0, 1'b1, 64);
          wait_far_empty();
          core_cycles(300);
          far_one(0, 24'h000103, 1'b1, 1'b1, 64);
          expected = '{1, 0, 2, 0};
        end

        // MC-F2b in short form. A fragment half the space plus one past H
        // is late, but lies ahead of G = H + 2. Had it set its link's valid
        // bit, the minimum rule would lose H + 2 while it is still on link
        // 1. MC-F2 itself needs H to run half the space past a silent
        // link's value, 2^23 fragments, and is left to the receive models.
        1: begin
          name = "MC-F2b";
          map_links(0, 1, 2, 0);
          head = 200;
          far_one(0, head, 1'b1, 1'b0, 64);
          far_one(0, head + 1, 1'b0, 1'b0, 64);
          far_one(0, head + 3, 1'b1, 1'b1, 64);
          wait_far_empty();
          far_one(1, head + HALF_SPACE + 1, 1'b1, 1'b1, 64);
          wait_far_empty();
          core_cycles(200);
          far_one(1, head + 2, 1'b0, 1'b1, 64);
          expected = '{2, 0, 1, 0};
        end

        // MC-F3a: a link added to a running bundle keeps its window
        2: begin
          name = "MC-F3a";
          map_links(0, 1, 2, 0);
          set_bundle(0, 1500, 128);
          run_at(0, 100);
          for (int s = 101; s <= 164; s++)
            far_one(1, s, 1'b1, 1'b1, 64);
          wait_far_empty();
          set_link(2, 1'b1, 0, 0);
          far_one(0, 100, 1'b1, 1'b1, 64);
          far_one(2, 165, 1'b1, 1'b1, 64);
          expected = '{66, 1, 1, 0};
        end

        // MC-F3b: a first link added while the head packet is on tm_rx_
        3: begin
          name = "MC-F3b";
          set_link(0, 1'b1, 0, 0);
          set_bundle(0, 2047, 47);
          tm_rx_toggle = 4;
          beats = tm_rx_beats;
          far_one(0, 500, 1'b1, 1'b1, 2047);
          while (tm_rx_beats < beats + 10)
            @(posedge clk_core);
          set_link(0, 1'b0, 0, 0);
          set_link(1, 1'b1, 0, 0);
          if (tm_rx_beats >= beats + 256)
            fail("MC-F3b: the packet had left before the link change");
          far_one(1, 9000, 1'b1, 1'b1, 64);
          expected = '{2, 0, 0, 0};
        end

        // MC-F4: a chunk limit at the sizing rule, then one below it
        4, 5: begin
          name = c == 4 ? "MC-F4 run 1" : "MC-F4 run 2";
          set_link(0, 1'b1, 0, 0);
          set_bundle(0, 128, c == 4 ? 3 : 2);
          far_one(0, 30, 1'b1, 1'b0, 65);
          far_one(0, 31, 1'b0, 1'b1, 32);
          far_one(0, 32, 1'b1, 1'b1, 64);
          expected = c == 4 ? '{2, 0, 0, 0} : '{1, 0, 0, 2};
        end

        // MC-P1: one loss step, then the complete head leaves first
        6: begin
          name = "MC-P1";
          set_link(1, 1'b1, 0, 0);
          run_at(1, 50);
          far_one(1, 51, 1'b1, 1'b1, 64);
          far_one(1, 115, 1'b1, 1'b1, 64);
          expected = '{3, 64, 0, 0};
        end

        // MC-P2: a long fragment with gaps leaves only once whole
        7: begin
          name = "MC-P2";
          set_link(0, 1'b1, 0, 0);
          set_bundle(0, 2047, 47);
          run_at(0, 7);
          far_alternate = 1'b1;
          far_one(0, 7, 1'b1, 1'b1, 2047);
          expected = '{2, 0, 0, 0};
        end

        // MC-P3: a hunting discard of a fragment still being written
        8: begin
          name = "MC-P3";
          map_links(0, 1, 2, 0);
          set_link(2, 1'b1, 1, 0);
          set_bundle(0, 2047, 128);
          set_bundle(1, 2047, 128);
          far_one(0, 300, 1'b1, 1'b0, 64);
          for (int s = 302; s <= 364; s++)
            far_one(0, s, 1'b1, 1'b1, 64);
          wait_far_empty();
          far_alternate = 1'b1;
          far_one(1, 301, 1'b0, 1'b1, 2047);
          far_one(2, 0, 1'b1, 1'b1, 2047);
          expected = '{63, 0, 0, 2};
        end

        // MC-F5: lost middle fragment behind a stored B fragment, then
        // silence, on two links and then on one
        9, 10: begin
          name = c == 9 ? "MC-F5 run 1" : "MC-F5 run 2";
          map_links(0, c == 9 ? 1 : 0, 2, 0);
          run_at(0, 1000);
          far_one(0, 1000, 1'b1, 1'b0, 64);
          far_one(c == 9 ? 1 : 0, 1002, 1'b1, 1'b1, 64);
          far_one(0, 1003, 1'b1, 1'b1, 64);
          wait_far_empty();
          if (rx.released[0].size() != 0 || tm_rx_packets[0] != 3)
            fail($sformatf("%s: %0d of 3 packets out 200 cycles after the last fragment", name, tm_rx_packets[0]));
          expected = '{3, 1, 0, 1};
        end

        // MC-F6: the minimum rule waits for a complete head packet
        11, 12: begin
          name = c == 11 ? "MC-F6 run 1" : "MC-F6 run 2";
          set_link(0, 1'b1, 0, 0);
          set_bundle(0, 2047, 47);
          run_at(0, 2000);
          if (c == 11)
            tm_rx_hold = 1'b1;
          beats = tm_rx_beats;
          far_one(0, 2000, 1'b1, 1'b1, c == 11 ? 64 : 2047);
          far_one(0, 2002, 1'b0, 1'b1, 64);
          if (c == 12) begin
            while (tm_rx_beats == beats)
              @(posedge clk_core);
            tm_rx_hold = 1'b1;
          end
          wait_far_empty();
          core_cycles(400);

          // A 64-byte head is read out whole before tm_rx_ takes it, so H
          // may move on and the loss come early. The long one holds it.
          read_reg(counter_address(0, RX_LOST), value);
          if (c == 12 && value != 0)
            fail($sformatf("%s: %0d sequence numbers lost while the head packet waits", name, value));
          tm_rx_hold = 1'b0;
          expected = '{2, 1, 0, 1};
        end

        // RC-b: tm_rx_ held with complete packets and fragments past the
        // window, more of them than the receive path can hold
        13: begin
          name = "RC-b";
          set_link(0, 1'b1, 0, 0);
          run_at(0, 0);
          tm_rx_hold = 1'b1;
          for (int s = 0; s < 4; s++)
            far_one(0, s, 1'b1, 1'b1, 64);
          for (int s = 70; s < 90; s++)
            far_one(0, s, 1'b1, 1'b1, 64);
          longest_low = 0;
          low_run = 0;
          repeat (1000) begin
            @(posedge clk_fr);
            if (fr_rx_valid === 1'b1 && fr_rx_ready !== 1'b1)
              low_run++;
            else
              low_run = 0;
            if (low_run > longest_low)
              longest_low = low_run;
          end
          if (longest_low < 700)
            fail($sformatf("RC-b: fr_rx_ready did not hold off the far end (longest %0d cycles)", longest_low));
          read_reg(counter_address(0, RX_LOST), value);
          if (value != 0)
            fail($sformatf("RC-b: %0d sequence numbers lost while tm_rx_ holds off", value));
          read_reg(counter_address(0, RX_DISCARD), value);
          if (value != 0)
            fail($sformatf("RC-b: %0d fragments discarded while tm_rx_ holds off", value));
          tm_rx_hold = 1'b0;
          expected = '{25, 66, 0, 0};
        end

        // A link whose latest number lies behind the first missing one
        // still holds the minimum, so H + 2 must wait for link 15.
        14: begin
          name = "link behind";
          map_links(14, 15, 2, 0);
          run_at(14, 400);
          far_one(14, 400, 1'b1, 1'b0, 64);
          far_one(15, 401, 1'b0, 1'b0, 64);
          far_one(14, 403, 1'b1, 1'b1, 64);
          wait_far_empty();
          core_cycles(300);
          far_one(15, 402, 1'b0, 1'b1, 64);
          expected = '{3, 0, 0, 0};
        end
      endcase

      wait_far_empty();
      far_alternate = 1'b0;
      expect_model(name, 0, expected[0], expected[1], expected[2], expected[3]);
      finish_case(name, 0);
      check_rx_counters(name, 1);
    end

    // RC-a: eight bundles behind silent links fill the pool, a ninth arrives
    fresh_start();
    map_links(0, 15, 2, 0);
    set_link(16, 1'b1, 8, 0);
    far_links_from_shadow();
    for (int b = 0; b < 9; b++)
      set_bundle(b, 1500, 32);
    for (int b = 0; b < 8; b++) begin
      far_one(2 * b, SEQ_MASK, 1'b1, 1'b1, 64);
      for (int s = 1; s <= 32; s++)
        far_one(2 * b, s, 1'b0, s == 32, 64);
    end
    wait_far_empty();
    expect_reg(REG_RX_POOL_FREE, 0, "RC-a: pool before the ninth bundle");
    far_one(16, 0, 1'b1, 1'b1, 128);
    fr_cycles(120);
    if (far_busy || far_queue.size() > 0)
      fail("RC-a: the ninth bundle's fragment was not taken within 100 core cycles");
    wait_far_empty();
    if (rx.counter[8][RX_PACKETS] != 1 || rx.counter[0][RX_LOST] != 1 || rx.counter[0][RX_DISCARD] != 32)
      fail("RC-a: model did not take the pool's chunks from bundle 0");
    finish_case("RC-a", 8);
    check_rx_counters("RC-a", 0);
    check_rx_counters("RC-a", 1);

    // Counter carries: a long loss on bundle 8, many packets on bundle 6
    fresh_start();
    set_link(12, 1'b1, 6, 0);
    set_link(16, 1'b1, 8, 0);
    far_links_from_shadow();
    set_bundle(6, 1500, 47);
    set_bundle(8, 1500, 47);
    run_at(16, 1000);
    far_one(16, 1000, 1'b1, 1'b1, 64);
    far_one(16, 1400, 1'b1, 1'b1, 64);
    for (int s = 0; s < 300; s++)
      far_one(12, 5000 + s, 1'b1, 1'b1, 24);
    wait_far_empty();
    expect_model("counter carries", 8, 3, 399, 0, 0);
    expect_model("counter carries", 6, 300, 0, 0, 0);
    finish_case("counter carries", 8);
    check_rx_counters("counter carries", 6);

    // Loss on every bundle at once, each with a stored B fragment at slot
    // 23 that the loss discards
    fresh_start();
    for (int b = 0; b < BUNDLES; b++) begin
      set_link(b, 1'b1, b, 0);
      set_bundle(b, 1500, 47);
    end
    far_links_from_shadow();
    for (int b = 0; b < BUNDLES; b++)
      far_one(b, 64 * b + 1046, 1'b1, 1'b1, 64);
    wait_far_empty();
    for (int b = 0; b < BUNDLES; b++)
      far_one(b, 64 * b + 1047, 1'b1, 1'b0, 48 + 8 * b);
    for (int b = 0; b < BUNDLES; b++) begin
      far_one(b, 64 * b + 1049, 1'b1, 1'b1, 40);
      far_one(b, 64 * b + 1050, 1'b1, 1'b0, 72);
    end
    for (int b = 0; b < BUNDLES; b++)
      far_one(b, 64 * b + 1051, 1'b0, 1'b1, 16 + 4 * b);
    wait_far_empty();
    for (int b = 0; b < BUNDLES; b++)
      expect_model("every bundle", b, 3, 1, 0, 1);
    wait_rx_drained(20000, "every bundle");

    // Then a loss on half the bundles, while the other half store whole
    // packets behind a head packet whose E fragment waits on a second,
    // silent link. After the loss, bundles 0 and 1 of each four hunt over
    // four fragments without B, and bundles 2 and 3 find whole packets, so
    // the search unit moves between bundles with different B bits at H from
    // one hunting step to the next. The halves swap in the second round.
    for (int b = 0; b < BUNDLES; b++)
      bundle_head[b] = 64 * b + 1052;
    for (int round = 0; round < 2; round++) begin
      for (int b = round; b < BUNDLES; b += 2)
        set_link(16 + b / 2, 1'b1, b, 0);
      far_links_from_shadow();
      for (int i = 0; i < STORES; i++)
        for (int b = 0; b < BUNDLES; b++)
          if (b % 2 == round)
            far_one(b, bundle_head[b] + (i == 0 ? 0 : i + 1), 1'b1, i > 0, i == 0 ? 64 : 8);
          else if (i < 5)
            far_one(b, bundle_head[b] + (i == 0 ? 0 : i + 1), i == 0 || b % 4 > 1,
                    b % 4 > 1 ? i > 0 : i == 4, 8 * i + 24);
      for (int b = 1 - round; b < BUNDLES; b += 2)
        far_one(b, bundle_head[b] + 6, 1'b1, 1'b1, 32);
      wait_far_empty();
      for (int b = round; b < BUNDLES; b += 2)
        far_one(16 + b / 2, bundle_head[b] + 1, 1'b0, 1'b1, 40);
      wait_far_empty();
      for (int b = 0; b < BUNDLES; b++)
        bundle_head[b] += b % 2 == round ? STORES + 1 : 7;
      wait_rx_drained(20000, "hunting beside stores");
    end
    for (int b = 0; b < BUNDLES; b++)
      if (b % 4 > 1)
        expect_model("every bundle, hunting beside stores", b, 8 + STORES, 2, 0, 2);
      else
        expect_model("every bundle, hunting beside stores", b, 4 + STORES, 2, 0, 6);
    core_cycles(100);
    for (int b = 0; b < BUNDLES; b++)
      check_rx_counters("every bundle, hunting beside stores", b);

    // The overflow rule on every bundle with a B fragment in slot H (23),
    // then packets of one to four fragments beyond the window
    fresh_start();
    for (int b = 0; b < BUNDLES; b++) begin
      set_link(b, 1'b1, b, 0);
      set_bundle(b, 1500, 47);
    end
    far_links_from_shadow();
    for (int b = 0; b < BUNDLES; b++)
      far_one(b, 64 * b + 3094, 1'b1, 1'b1, 64);
    wait_far_empty();
    for (int b = 0; b < BUNDLES; b++)
      far_one(b, 64 * b + 3095, 1'b1, 1'b0, 64);
    for (int i = 0; i < 12; i++)
      for (int b = 0; b < BUNDLES; b++)
        far_one(b, 64 * b + 3165 + i, i % (b % 4 + 1) == 0, (i + 1) % (b % 4 + 1) == 0, 32 + 4 * i);
    wait_far_empty();
    for (int b = 0; b < BUNDLES; b++)
      expect_model("overflow on every bundle", b, 1 + 12 / (b % 4 + 1), 69, 0, 1);
    wait_rx_drained(20000, "overflow on every bundle");
    core_cycles(100);
    for (int b = 0; b < BUNDLES; b++)
      check_rx_counters("overflow on every bundle", b);

    // Every slot of every bundle, first with whole packets, then with packets
    // of three fragments whose B slots differ between neighbouring bundles
    fresh_start();
    for (int b = 0; b < BUNDLES; b++) begin
      set_link(b, 1'b1, b, 0);
      set_bundle(b, 1500, 47);
    end
    far_links_from_shadow();
    for (int b = 0; b < BUNDLES; b++)
      far_one(b, 64 * b + 5007, 1'b1, 1'b1, 16);
    wait_far_empty();
    for (int i = 0; i < 129; i++)
      for (int b = 0; b < BUNDLES; b++) begin
        int step;
        step = i - 64 - b % 3;
        if (step < 0)
          far_one(b, 64 * b + 5008 + i, 1'b1, 1'b1, 8);
        else if (step < 63)
          far_one(b, 64 * b + 5008 + i, step % 3 == 0, step % 3 == 2, 8 + i % 8);
      end
    wait_far_empty();
    for (int b = 0; b < BUNDLES; b++)
      expect_model("every slot", b, 86 + b % 3, 0, 0, 0);
    wait_rx_drained(20000, "every slot");
    core_cycles(100);
    for (int b = 0; b < BUNDLES; b++)
      check_rx_counters("every slot", b);
  endtask

  // ==========================================================================
  // Hunting bundle under the overflow and pool rules
  // ==========================================================================

  // Sequence 481 of bundle 0 is lost, 482 is a whole packet, and 483 on the
  // second link lets the minimum rule step from 481 onto 482 at the bundle's
  // next turn. A fragment that then needs a loss step on bundle 0 must wait
  // while 482 is made running and sent. Its arrival after 483 is swept over
  // 64 framer cycles, more than a 64-cycle turn of the core. Each case starts
  // on a multiple of 32 core cycles, where the core and framer clocks line
  // up, so that every case repeats the same timing but for the delay.
  localparam int HUNT_HEAD  = 481;
  localparam int HUNT_SWEEP = 64;

  task automatic hunting_start();
    while (core_cycle % 32 != 0)
      @(posedge clk_core);
    fresh_start();
    map_links(0, 1, 2, 0);
    set_bundle(0, 16383, 256);
    run_at(0, HUNT_HEAD);
  endtask

  task automatic wait_far_sent();
    while (far_queue.size() > 0 || far_busy)
      @(posedge clk_fr);
  endtask

  task automatic test_rx_hunting();
    string name;

    // overflow rule: fragment 546 lies beyond the window until H passes 482
    for (int delay = 0; delay < HUNT_SWEEP; delay++) begin
      name = $sformatf("overflow, delay %0d", delay);
      hunting_start();
      far_one(0, HUNT_HEAD + 1, 1'b1, 1'b1, 64);
      far_one(1, HUNT_HEAD + 2, 1'b1, 1'b1, 64);
      wait_far_sent();
      fr_cycles(delay);
      far_one(1, HUNT_HEAD + 1 + WINDOW, 1'b1, 1'b1, 8);
      wait_far_empty();
      expect_model(name, 0, 3, 1, 0, 0);
      finish_case(name, 0);
    end

    // Pool rule: one-byte fragments fill the pool, 63 chunks in bundle 0,
    // which makes it the largest, and 193 in bundles 2 to 5. A fragment of
    // bundle 1 then finds the pool empty.
    for (int delay = 0; delay < HUNT_SWEEP; delay++) begin
      name = $sformatf("pool, delay %0d", delay);
      hunting_start();
      set_link(6, 1'b1, 1, 0);
      for (int b = 2; b < 6; b++) begin
        set_link(b, 1'b1, b, 0);
        for (int s = 0; s < (b == 5 ? 7 : 62); s++)
          far_one(b, 100 * b + s, s == 0, 1'b0, 1);
      end
      far_one(0, HUNT_HEAD + 1, 1'b1, 1'b1, 1);
      for (int s = HUNT_HEAD + 3; s < HUNT_HEAD + WINDOW; s++)
        far_one(0, s, 1'b0, 1'b0, 1);
      far_one(1, HUNT_HEAD + 2, 1'b1, 1'b1, 1);
      wait_far_sent();
      fr_cycles(delay);
      far_one(6, 0, 1'b1, 1'b1, 8);
      wait_far_empty();
      expect_model(name, 0, 3, 1, 0, 0);
      expect_model(name, 1, 1, 0, 0, 0);
      finish_case(name, 0);
      for (int b = 1; b < 6; b++)
        check_rx_counters(name, b);
    end
  endtask

  // ==========================================================================
  // Minimum rule of one bundle while another waits on tm_rx_
  // ==========================================================================

  // Bundle 0 (links 0 and 1) holds a head packet of 1,000 bytes that cannot
  // leave while tm_rx_tready is held low, and a run of 29 missing sequence
  // numbers behind it, so its tests pass but it cannot step. Bundle 1 (links
  // 2 and 3) has a run of 50 missing numbers that only the minimum rule can
  // pass. By section 4.2 of the specification bundle 1 is tested every 64
  // core cycles and steps over one number per test, whatever bundle 0's head
  // packet does: RX_LOST of bundle 1 must count one per 64 core cycles while
  // tm_rx_tready stays low, within two tests.
  localparam int MIN_HEAD_0 = 300;
  localparam int MIN_HEAD_1 = 700;
  localparam int MIN_RUN_0  = 29;
  localparam int MIN_RUN_1  = 50;
  localparam int MIN_SPAN   = 1024;

  task automatic test_rx_minimum();
    string       name;
    logic [31:0] lost_first;
    logic [31:0] lost_last;
    longint      cycle_first;
    longint      cycle_last;
    int          expected;

    name = "minimum rule beside a bundle held on tm_rx_";
    fresh_start();
    map_links(0, 3, 2, 0);
    set_bundle(0, 16383, 256);
    set_bundle(1, 16383, 256);
    run_at(0, MIN_HEAD_0);
    run_at(2, MIN_HEAD_1);
    wait_rx_drained(20000, name);

    tm_rx_hold = 1'b1;
    far_one(0, MIN_HEAD_0, 1'b1, 1'b1, 1000);
    far_one(0, MIN_HEAD_0 + MIN_RUN_0 + 1, 1'b1, 1'b1, 64);
    far_one(1, MIN_HEAD_0 + MIN_RUN_0 + 2, 1'b1, 1'b1, 64);
    wait_far_empty();
    far_one(2, MIN_HEAD_1 + MIN_RUN_1, 1'b1, 1'b1, 64);
    far_one(3, MIN_HEAD_1 + MIN_RUN_1 + 1, 1'b1, 1'b1, 64);
    wait_far_empty();
    core_cycles(256);

    read_reg(counter_address(1, RX_LOST), lost_first);
    cycle_first = core_cycle;
    core_cycles(MIN_SPAN);
    read_reg(counter_address(1, RX_LOST), lost_last);
    cycle_last = core_cycle;
    expected = int'((cycle_last - cycle_first) / 64);
    if (lost_last >= 32'(MIN_RUN_1))
      fail($sformatf("%s: bundle 1 passed its whole run before the second reading (RX_LOST %0d)",
                     name, lost_last));
    else if (int'(lost_last - lost_first) < expected - 2 || int'(lost_last - lost_first) > expected + 2)
      fail($sformatf("%s: RX_LOST of bundle 1 counted %0d in %0d core cycles with tm_rx_tready low, %0d expected (one per 64 cycles)",
                     name, lost_last - lost_first, cycle_last - cycle_first, expected));
    else
      note($sformatf("%s: RX_LOST of bundle 1 counted %0d in %0d core cycles", name,
                     lost_last - lost_first, cycle_last - cycle_first));

    tm_rx_hold = 1'b0;
    wait_rx_drained(20000, name);
    core_cycles(100);
    expect_model(name, 0, 4, MIN_RUN_0, 0, 0);
    expect_model(name, 1, 3, MIN_RUN_1, 0, 0);
    check_rx_counters(name, 0);
    check_rx_counters(name, 1);
  endtask
