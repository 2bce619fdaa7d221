// ============================================================================
// latency_monitor.sv : port-to-port latency of both paths
// ============================================================================

// Transmit latency runs from the tm_tx_ beat with tlast to the header beat of
// the packet's B fragment on fr_tx_. Receive latency runs from the fr_rx_ beat
// with eof of the packet's last-arriving fragment to the packet's first beat
// on tm_rx_. Both are taken in core cycles, for packets whose starting beat
// falls in the throughput window.
module latency_monitor
  import mlppp_model::*;
(
  input logic        clk_core,
  input logic        clk_fr,
  input logic        rst_core_n,
  input logic        rst_fr_n,
  input bit          window_open,
  input bit          cfg_enable [LINK_NUMBERS],
  input int          cfg_bundle [LINK_NUMBERS],

  input logic [63:0] tm_tx_tdata,
  input logic [7:0]  tm_tx_tkeep,
  input logic        tm_tx_tlast,
  input logic        tm_tx_tvalid,
  input logic        tm_tx_tready,

  input logic [63:0] fr_tx_data,
  input logic        fr_tx_sof,
  input logic [7:0]  fr_tx_link,
  input logic        fr_tx_valid,
  input logic        fr_tx_ready,

  input logic [63:0] fr_rx_data,
  input logic [7:0]  fr_rx_keep,
  input logic        fr_rx_sof,
  input logic        fr_rx_eof,
  input logic [7:0]  fr_rx_link,
  input logic        fr_rx_valid,
  input logic        fr_rx_ready,

  input logic [63:0] tm_rx_tdata,
  input logic [7:0]  tm_rx_tkeep,
  input logic        tm_rx_tlast,
  input logic [3:0]  tm_rx_tuser,
  input logic        tm_rx_tvalid,
  input logic        tm_rx_tready
);

  // ==========================================================================
  // Samples and problems
  // ==========================================================================

  typedef struct {
    int  count;
    real total_ns;
    real largest_ns;
    int  fewest_bytes;
    int  most_bytes;
  } tally_t;

  tally_t tx_tally;
  tally_t rx_tally;
  int     rx_largest_piece;
  bit     measuring;
  string  problems[$];
  real    core_edge_ns;
  real    core_period_ns;

  initial begin
    tx_tally = '{0, 0.0, 0.0, 0, 0};
    rx_tally = '{0, 0.0, 0.0, 0, 0};
    rx_largest_piece = 0;
    measuring = 1'b0;
    core_edge_ns = 0.0;
    core_period_ns = 0.0;
  end

  function automatic void add_sample(ref tally_t tally, input real latency_ns, input int bytes);
    if (tally.count == 0 || bytes < tally.fewest_bytes)
      tally.fewest_bytes = bytes;
    if (tally.count == 0 || bytes > tally.most_bytes)
      tally.most_bytes = bytes;
    if (tally.count == 0 || latency_ns > tally.largest_ns)
      tally.largest_ns = latency_ns;
    tally.count++;
    tally.total_ns += latency_ns;
  endfunction

  function automatic void problem(string text);
    if (measuring)
      problems.push_back(text);
  endfunction

  // the first word of two packets, over the lanes that hold bytes
  function automatic bit same_start(logic [63:0] seen, logic [63:0] expected, int bytes);
    for (int i = 0; i < 8 && i < bytes; i++)
      if (seen[8 * i +: 8] !== expected[8 * i +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // Counts a stream packet's bytes and tells whether the beat opens it
  function automatic bit opens_packet(ref bit in_packet, ref int bytes, input logic [7:0] keep, input logic last);
    bit opening;
    opening = !in_packet;
    if (opening)
      bytes = 0;
    bytes += $countones(keep);
    in_packet = last !== 1'b1;
    return opening;
  endfunction

  always @(posedge clk_core) begin
    if (core_edge_ns > 0.0)
      core_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  always @(posedge window_open)
    measuring = 1'b1;

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  // Every payload word of a bench packet carries the bundle in byte 0 and the
  // packet's serial in bytes 1 and 2, so word 0 names its packet exactly on
  // both ports.
  typedef struct {
    real         time_ns;
    logic [63:0] word;
    int          bytes;
  } tx_start_t;

  tx_start_t   tx_waiting[int];
  bit          tm_tx_inside;
  logic [63:0] tm_tx_word;
  int          tm_tx_bytes;
  bit          fr_tx_first[LINK_NUMBERS];
  real         fr_tx_header_ns[LINK_NUMBERS];

  initial begin
    tm_tx_inside = 1'b0;
    foreach (fr_tx_first[l])
      fr_tx_first[l] = 1'b0;
  end

  function automatic int packet_key(logic [63:0] word);
    return 65536 * int'(word[3:0]) + int'(word[23:8]);
  endfunction

  function automatic bit bench_pattern(logic [63:0] word, int bytes);
    int bundle;
    int serial;
    bundle = int'(word[3:0]);
    serial = int'(word[23:8]);
    for (int i = 0; i < 8 && i < bytes; i++)
      if (word[8 * i +: 8] != pattern_byte(bundle, serial, i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void tx_accepted();
    int key;
    key = packet_key(tm_tx_word);
    if (!bench_pattern(tm_tx_word, tm_tx_bytes)) begin
      problem($sformatf("tm_tx_ packet of %0d bytes does not start with the bench pattern", tm_tx_bytes));
      return;
    end
    if (tx_waiting.exists(key))
      problem($sformatf("tm_tx_ packet %0d of bundle %0d accepted twice", key % 65536, key / 65536));
    tx_waiting[key] = '{$realtime, tm_tx_word, tm_tx_bytes};
  endfunction

  // Packets whose tlast came before the window have no entry and are passed by.
  function automatic void tx_leaves(logic [63:0] word, real header_ns);
    int key;
    tx_start_t start;
    key = packet_key(word);
    if (!tx_waiting.exists(key))
      return;
    start = tx_waiting[key];
    tx_waiting.delete(key);
    if (!same_start(word, start.word, start.bytes))
      problem($sformatf("fr_tx_ B fragment of bundle %0d packet %0d starts with 0x%016h, not 0x%016h",
                        key / 65536, key % 65536, word, start.word));
    else
      add_sample(tx_tally, header_ns - start.time_ns, start.bytes);
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      tm_tx_inside = 1'b0;
    end else if (tm_tx_tvalid === 1'b1 && tm_tx_tready === 1'b1) begin
      if (opens_packet(tm_tx_inside, tm_tx_bytes, tm_tx_tkeep, tm_tx_tlast))
        tm_tx_word = tm_tx_tdata;
      if (tm_tx_tlast === 1'b1 && window_open)
        tx_accepted();
    end
  end

  always @(posedge clk_fr) begin
    int link;
    if (rst_core_n !== 1'b1 || rst_fr_n !== 1'b1) begin
      foreach (fr_tx_first[l])
        fr_tx_first[l] = 1'b0;
    end else if (fr_tx_valid === 1'b1 && fr_tx_ready === 1'b1) begin
      link = int'(fr_tx_link[5:0]);
      if (fr_tx_sof === 1'b1) begin
        fr_tx_first[link] = fr_tx_data[39] === 1'b1;
        fr_tx_header_ns[link] = $realtime;
      end else if (fr_tx_first[link]) begin
        fr_tx_first[link] = 1'b0;
        tx_leaves(fr_tx_data, fr_tx_header_ns[link]);
      end
    end
  end

  // ==========================================================================
  // Receive path
  // ==========================================================================

  // Fragments are grouped by bundle and sequence number into packets, and
  // each bundle's packets leave tm_rx_ in sequence order. A packet's first
  // word and length must then match what leaves.
  typedef struct {
    int          sequence_number;
    bit          first;
    bit          last;
    int          bytes;
    real         time_ns;
    logic [63:0] word;
    bit          measured;
  } rx_piece_t;

  rx_piece_t   rx_pieces[int];
  rx_piece_t   rx_packets[BUNDLES][$];
  rx_piece_t   fr_rx_open;
  int          fr_rx_open_link;
  bit          fr_rx_inside;
  rx_piece_t   tm_rx_packet;
  bit          tm_rx_known;
  bit          tm_rx_inside;
  int          tm_rx_bundle;
  int          tm_rx_bytes;
  real         tm_rx_first_ns;

  initial begin
    fr_rx_inside = 1'b0;
    tm_rx_inside = 1'b0;
  end

  function automatic int piece_key(int bundle, int sequence_number);
    return (bundle << 24) | (sequence_number & SEQ_MASK);
  endfunction

  // Whole packet once the fragment closes a run from B to E
  function automatic void rx_arrives(int link, rx_piece_t piece);
    int bundle;
    int head;
    int tail;
    int steps;
    int place;
    rx_piece_t whole;
    if (!cfg_enable[link])
      return;
    bundle = cfg_bundle[link];
    rx_pieces[piece_key(bundle, piece.sequence_number)] = piece;

    head = piece.sequence_number;
    for (steps = 0; !rx_pieces[piece_key(bundle, head)].first; steps++) begin
      head = (head - 1) & SEQ_MASK;
      if (steps == WINDOW || !rx_pieces.exists(piece_key(bundle, head)))
        return;
    end
    tail = piece.sequence_number;
    for (steps = 0; !rx_pieces[piece_key(bundle, tail)].last; steps++) begin
      tail = (tail + 1) & SEQ_MASK;
      if (steps == WINDOW || !rx_pieces.exists(piece_key(bundle, tail)))
        return;
    end

    whole = rx_pieces[piece_key(bundle, head)];
    whole.bytes = 0;
    for (int s = head; ; s = (s + 1) & SEQ_MASK) begin
      if (rx_pieces[piece_key(bundle, s)].time_ns > whole.time_ns)
        whole.time_ns = rx_pieces[piece_key(bundle, s)].time_ns;
      whole.bytes += rx_pieces[piece_key(bundle, s)].bytes;
      rx_pieces.delete(piece_key(bundle, s));
      if (s == tail)
        break;
    end
    whole.measured = window_open;

    place = rx_packets[bundle].size();
    while (place > 0 && rx_packets[bundle][place - 1].sequence_number > head)
      place--;
    rx_packets[bundle].insert(place, whole);
  endfunction

  function automatic void rx_leaves();
    tm_rx_bundle = int'(tm_rx_tuser);
    tm_rx_known = rx_packets[tm_rx_bundle].size() > 0;
    if (!tm_rx_known) begin
      problem($sformatf("tm_rx_ bundle %0d starts a packet that never closed on fr_rx_", tm_rx_bundle));
      return;
    end
    tm_rx_packet = rx_packets[tm_rx_bundle].pop_front();
    if (!same_start(tm_rx_tdata, tm_rx_packet.word, tm_rx_packet.bytes)) begin
      problem($sformatf("tm_rx_ bundle %0d packet starts with 0x%016h, sequence %0d with 0x%016h",
                        tm_rx_bundle, tm_rx_tdata, tm_rx_packet.sequence_number, tm_rx_packet.word));
      tm_rx_known = 1'b0;
    end
  endfunction

  function automatic void rx_ends();
    if (!tm_rx_known)
      return;
    if (tm_rx_bytes != tm_rx_packet.bytes)
      problem($sformatf("tm_rx_ bundle %0d packet of %0d bytes, %0d bytes closed on fr_rx_",
                        tm_rx_bundle, tm_rx_bytes, tm_rx_packet.bytes));
    else if (tm_rx_packet.measured)
      add_sample(rx_tally, tm_rx_first_ns - tm_rx_packet.time_ns, tm_rx_bytes);
  endfunction

  always @(posedge clk_fr) begin
    if (rst_core_n !== 1'b1 || rst_fr_n !== 1'b1) begin
      fr_rx_inside = 1'b0;
    end else if (fr_rx_valid === 1'b1 && fr_rx_ready === 1'b1) begin
      if (fr_rx_sof === 1'b1) begin
        fr_rx_inside = fr_rx_data[31:0] === 32'h3D00_03FF;
        fr_rx_open = '{int'({fr_rx_data[47:40], fr_rx_data[55:48], fr_rx_data[63:56]}),
                       fr_rx_data[39], fr_rx_data[38], 0, 0.0, '0, 1'b0};
        fr_rx_open_link = int'(fr_rx_link[5:0]);
      end else if (fr_rx_inside) begin
        if (fr_rx_open.bytes == 0)
          fr_rx_open.word = fr_rx_data;
        fr_rx_open.bytes += $countones(fr_rx_keep);
      end
      if (fr_rx_eof === 1'b1 && fr_rx_inside) begin
        fr_rx_inside = 1'b0;
        fr_rx_open.time_ns = $realtime;
        fr_rx_open.measured = window_open;
        if (fr_rx_open.bytes > rx_largest_piece && window_open)
          rx_largest_piece = fr_rx_open.bytes;
        if (fr_rx_open.bytes > 0 && fr_rx_open.bytes <= MAX_RX_BYTES)
          rx_arrives(fr_rx_open_link, fr_rx_open);
      end
    end
  end

  // The sample is taken at tlast, once the length has matched, with the time
  // of the first beat.
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      tm_rx_inside = 1'b0;
    end else if (tm_rx_tvalid === 1'b1 && tm_rx_tready === 1'b1) begin
      if (opens_packet(tm_rx_inside, tm_rx_bytes, tm_rx_tkeep, tm_rx_tlast)) begin
        tm_rx_first_ns = $realtime;
        rx_leaves();
      end
      if (tm_rx_tlast === 1'b1)
        rx_ends();
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string span(int low, int high);
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // Prints the figures and returns the number of problems. With any problem
  // the figures are left out, because a lost sample would bias them.
  function automatic int report(string load);
    int lost;
    int bundles;
    int fewest_links;
    int most_links;
    int links;

    lost = tx_waiting.size();
    if (lost > 0)
      problem($sformatf("%0d transmit packets of the window never started on fr_tx_", lost));
    lost = 0;
    for (int b = 0; b < BUNDLES; b++)
      for (int i = 0; i < rx_packets[b].size(); i++)
        lost += rx_packets[b][i].measured;
    foreach (rx_pieces[key])
      lost += rx_pieces[key].measured;
    if (lost > 0)
      problem($sformatf("%0d receive packets or fragments of the window never left on tm_rx_", lost));
    if (!measuring || tx_tally.count == 0 || rx_tally.count == 0)
      problems.push_back("no latency sample in both directions");

    bundles = 0;
    fewest_links = LINK_NUMBERS;
    most_links = 0;
    for (int b = 0; b < BUNDLES; b++) begin
      links = 0;
      for (int l = 0; l < LINK_NUMBERS; l++)
        links += cfg_enable[l] && cfg_bundle[l] == b;
      if (links > 0) begin
        bundles++;
        fewest_links = links < fewest_links ? links : fewest_links;
        most_links = links > most_links ? links : most_links;
      end
    end

    foreach (problems[i])
      if (i < 10)
        $display("latency: %s", problems[i]);
    if (problems.size() > 10)
      $display("latency: %0d more problems", problems.size() - 10);
    if (problems.size() > 0)
      return problems.size();

    $display("latency over the window, %s: %0d transmit packets of %s bytes, %0d receive packets of %s bytes in fragments of up to %0d bytes, %0d bundles of %s links",
             load, tx_tally.count, span(tx_tally.fewest_bytes, tx_tally.most_bytes),
             rx_tally.count, span(rx_tally.fewest_bytes, rx_tally.most_bytes), rx_largest_piece,
             bundles, span(fewest_links, most_links));
    $display("FIGURE tx_latency_max_cycles %.1f", tx_tally.largest_ns / core_period_ns);
    $display("FIGURE tx_latency_mean_cycles %.1f", tx_tally.total_ns / tx_tally.count / core_period_ns);
    $display("FIGURE rx_latency_max_cycles %.1f", rx_tally.largest_ns / core_period_ns);
    $display("FIGURE rx_latency_mean_cycles %.1f", rx_tally.total_ns / rx_tally.count / core_period_ns);
    return 0;
  endfunction

endmodule
