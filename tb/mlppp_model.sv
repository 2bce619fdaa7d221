// ============================================================================
// mlppp_model.sv : transaction-level reference model of the bundle engine
// ============================================================================

package mlppp_model;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int LINK_NUMBERS  = 64;
  localparam int BUNDLES       = 16;
  localparam int WINDOW        = 64;
  localparam int POOL_CHUNKS   = 256;
  localparam int CHUNK_BYTES   = 64;
  localparam int PAYLOAD_WORDS = 1792;
  localparam int PAYLOAD_BYTES = 14336;
  localparam int MAX_SHARE     = 512;
  localparam int MIN_SHARE     = 64;
  localparam int MAX_RX_BYTES  = 2047;
  localparam int SEQ_MASK      = 32'h00FF_FFFF;
  localparam int HALF_SPACE    = 32'h0080_0000;

  localparam int STATE_UNSYNC  = 0;
  localparam int STATE_HUNTING = 1;
  localparam int STATE_RUNNING = 2;

  // outcome of a fragment at the window
  localparam int PLACED_IN_WINDOW = 0;
  localparam int PLACED_SYNC      = 1;
  localparam int PLACED_UNSYNC    = 2;
  localparam int PLACED_LATE      = 3;

  // per-bundle counters
  localparam int TX_PACKETS      = 0;
  localparam int TX_FRAGMENTS    = 1;
  localparam int TX_DROP_SIZE    = 2;
  localparam int TX_DROP_NOLINK  = 3;
  localparam int TX_DROP_RESET   = 4;
  localparam int RX_FRAGMENTS    = 5;
  localparam int RX_PACKETS      = 6;
  localparam int RX_LOST         = 7;
  localparam int RX_DROP_ARRIVAL = 8;
  localparam int RX_DISCARD      = 9;
  localparam int RX_DROP_MRRU    = 10;
  localparam int COUNTERS        = 11;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int share_of(int length, int active);
    int quotient;
    int share0;
    int share;
    if (active <= 0)
      return 0;
    quotient = length / active;
    share0 = quotient + ((length % active) != 0 ? 1 : 0);
    share = 8 * ((share0 + 7) / 8);
    if (share < MIN_SHARE)
      share = MIN_SHARE;
    if (share > MAX_SHARE)
      share = MAX_SHARE;
    return share;
  endfunction

  function automatic bit precedes(int a, int b);
    int distance;
    distance = (b - a) & SEQ_MASK;
    return (distance >= 1) && (distance < HALF_SPACE);
  endfunction

  function automatic int chunks_of(int length);
    return (length + CHUNK_BYTES - 1) / CHUNK_BYTES;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Byte 0 of every payload word carries the bundle, so a transmit fragment,
  // which always starts on a word, names its own bundle.
  function automatic byte unsigned pattern_byte(int bundle, int serial, int index);
    int word;
    int lane;
    int unsigned hash;
    word = index / 8;
    lane = index % 8;
    hash = mix({bundle[3:0], serial[15:0], word[11:0]});
    case (lane)
      0:       return {word[3:0], bundle[3:0]};
      1:       return serial[7:0];
      2:       return serial[15:8];
      3:       return word[11:4];
      default: return hash[8 * (lane - 4) +: 8];
    endcase
  endfunction

  // ==========================================================================
  // Packets and fragments
  // ==========================================================================

  class packet;
    int          bundle;
    int          serial;
    int          share;
    bit          share_known;
    bit          optional;
    int          odd_fragments;
    byte unsigned data[$];
  endclass

  class fragment;
    int          link;
    int          bundle;
    int          sequence_number;
    bit          first;
    bit          last;
    int          chunks;
    bit          header_ok;
    bit          stray;
    bit          uncertain;
    byte unsigned header[8];
    byte unsigned data[$];
  endclass

  function automatic bit same_bytes(const ref byte unsigned a[$], const ref byte unsigned b[$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Receive model
  // ==========================================================================

  // Fragments are applied in the order in which the far end handed them over.
  // Complete head packets are released at once, which gives the same outcome
  // as the design's wait on a complete or sending head packet.
  class rx_model;

    // configuration
    bit       link_enable [LINK_NUMBERS];
    int       link_bundle [LINK_NUMBERS];
    int       mrru        [BUNDLES];
    int       chunk_limit [BUNDLES];

    // window state
    int       state       [BUNDLES];
    int       head        [BUNDLES];
    int       held        [BUNDLES];
    fragment  slot        [BUNDLES][WINDOW];
    int       latest      [LINK_NUMBERS];
    bit       latest_valid[LINK_NUMBERS];
    int       pool_free;

    // results
    longint   counter     [BUNDLES][COUNTERS];
    longint   bad_header;
    longint   no_link;
    packet    released    [BUNDLES][$];
    int       released_serial[BUNDLES];
    int       release_last;
    string    errors[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int l = 0; l < LINK_NUMBERS; l++) begin
        link_enable[l] = 0;
        link_bundle[l] = 0;
        latest[l] = 0;
        latest_valid[l] = 0;
      end
      for (int b = 0; b < BUNDLES; b++) begin
        mrru[b] = 1500;
        chunk_limit[b] = 64;
        state[b] = STATE_UNSYNC;
        head[b] = 0;
        held[b] = 0;
        released_serial[b] = 0;
        released[b].delete();
        for (int s = 0; s < WINDOW; s++)
          slot[b][s] = null;
        for (int k = 0; k < COUNTERS; k++)
          counter[b][k] = 0;
      end
      pool_free = POOL_CHUNKS;
      bad_header = 0;
      no_link = 0;
      release_last = BUNDLES - 1;
    endfunction

    // link table writes
    function void set_link(int link, bit enable, int bundle);
      bit was_enabled;
      int was_bundle;
      was_enabled = link_enable[link];
      was_bundle = link_bundle[link];
      link_enable[link] = enable;
      link_bundle[link] = bundle;
      if (was_enabled && (!enable || bundle != was_bundle))
        latest_valid[link] = 0;
      if (enable && (!was_enabled || bundle != was_bundle)) begin
        latest_valid[link] = 0;
        if (!has_other_link(bundle, link))
          unsynchronize(bundle);
      end
      settle();
    endfunction

    function bit has_other_link(int bundle, int link);
      for (int l = 0; l < LINK_NUMBERS; l++)
        if (l != link && link_enable[l] && link_bundle[l] == bundle)
          return 1;
      return 0;
    endfunction

    // A link's latest value stops counting once the head has passed it.
    function void clear_passed(int bundle);
      for (int l = 0; l < LINK_NUMBERS; l++)
        if (link_enable[l] && link_bundle[l] == bundle && latest_valid[l] && precedes(latest[l], head[bundle]))
          latest_valid[l] = 0;
    endfunction

    function void unsynchronize(int bundle);
      for (int s = 0; s < WINDOW; s++)
        if (slot[bundle][s] != null)
          discard(bundle, s);
      state[bundle] = STATE_UNSYNC;
    endfunction

    function void discard(int bundle, int index);
      pool_free += slot[bundle][index].chunks;
      held[bundle] -= slot[bundle][index].chunks;
      slot[bundle][index] = null;
      counter[bundle][RX_DISCARD]++;
    endfunction

    // one loss step on a bundle
    function void loss_step(int bundle);
      int index;
      index = head[bundle] % WINDOW;
      if (slot[bundle][index] != null)
        discard(bundle, index);
      else
        counter[bundle][RX_LOST]++;
      head[bundle] = (head[bundle] + 1) & SEQ_MASK;
      state[bundle] = STATE_HUNTING;
      clear_passed(bundle);
    endfunction

    function int fullest_bundle();
      int best;
      best = 0;
      for (int b = 1; b < BUNDLES; b++)
        if (held[b] > held[best])
          best = b;
      return best;
    endfunction

    // fragment at the parser
    function void arrive(fragment item);
      int bundle;
      int outcome;
      if (item.stray || !item.header_ok || item.data.size() == 0 || item.data.size() > MAX_RX_BYTES) begin
        bad_header++;
        return;
      end
      if (!link_enable[item.link]) begin
        no_link++;
        return;
      end
      bundle = link_bundle[item.link];
      item.bundle = bundle;
      item.chunks = chunks_of(item.data.size());
      counter[bundle][RX_FRAGMENTS]++;
      if (!acquire(item.chunks))
        return;
      outcome = place(item);
      latest[item.link] = item.sequence_number;
      if (outcome == PLACED_SYNC || outcome == PLACED_IN_WINDOW)
        latest_valid[item.link] = 1;
      settle();
    endfunction

    // The parser takes a fragment's chunks as its beats arrive, before the
    // window decision, so the pool rule comes first.
    function bit acquire(int chunks);
      int guard;
      guard = 0;
      while (pool_free < chunks) begin
        if (held[fullest_bundle()] == 0) begin
          errors.push_back("receive model: pool short with no chunk held");
          return 0;
        end
        loss_step(fullest_bundle());
        settle();
        guard++;
        if (guard > 2 * HALF_SPACE) begin
          errors.push_back("receive model: pool rule did not end");
          return 0;
        end
      end
      pool_free -= chunks;
      return 1;
    endfunction

    function void give_back(fragment item);
      pool_free += item.chunks;
    endfunction

    function int place(fragment item);
      int bundle;
      int distance;
      int index;
      int guard;
      int outcome;
      bundle = item.bundle;
      outcome = PLACED_IN_WINDOW;
      if (state[bundle] == STATE_UNSYNC) begin
        if (!item.first) begin
          counter[bundle][RX_DROP_ARRIVAL]++;
          give_back(item);
          return PLACED_UNSYNC;
        end
        head[bundle] = item.sequence_number;
        state[bundle] = STATE_RUNNING;
        outcome = PLACED_SYNC;
      end
      guard = 0;
      forever begin
        distance = (item.sequence_number - head[bundle]) & SEQ_MASK;
        index = item.sequence_number % WINDOW;
        if (distance >= HALF_SPACE) begin
          counter[bundle][RX_DROP_ARRIVAL]++;
          give_back(item);
          return PLACED_LATE;
        end
        if (distance < WINDOW && slot[bundle][index] != null) begin
          counter[bundle][RX_DROP_ARRIVAL]++;
          give_back(item);
          return outcome;
        end
        if (distance >= WINDOW || held[bundle] + item.chunks > chunk_limit[bundle]) begin
          loss_step(bundle);
        end else begin
          slot[bundle][index] = item;
          held[bundle] += item.chunks;
          return outcome;
        end
        settle();
        guard++;
        if (guard > 2 * HALF_SPACE) begin
          errors.push_back("receive model: placement did not end");
          return PLACED_LATE;
        end
      end
    endfunction

    // G, the first empty slot at or after H, precedes the bundle minimum
    // when every enabled link of the bundle is valid and lies ahead of G.
    function bit gap_passed(int bundle);
      int gap;
      bit found;
      gap = (head[bundle] + WINDOW) & SEQ_MASK;
      for (int i = 0; i < WINDOW; i++) begin
        if (slot[bundle][(head[bundle] + i) % WINDOW] == null) begin
          gap = (head[bundle] + i) & SEQ_MASK;
          break;
        end
      end
      found = 0;
      for (int l = 0; l < LINK_NUMBERS; l++) begin
        if (link_enable[l] && link_bundle[l] == bundle) begin
          if (!latest_valid[l] || !precedes(gap, latest[l]))
            return 0;
          found = 1;
        end
      end
      return found;
    endfunction

    function bit head_complete(int bundle, output int count);
      fragment item;
      count = 0;
      if (state[bundle] != STATE_RUNNING)
        return 0;
      item = slot[bundle][head[bundle] % WINDOW];
      if (item == null)
        return 0;
      if (!item.first)
        return 0;
      for (int i = 0; i < WINDOW; i++) begin
        item = slot[bundle][(head[bundle] + i) % WINDOW];
        if (item == null)
          return 0;
        if (item.last) begin
          count = i + 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function void release_head(int bundle, int count);
      packet whole;
      fragment item;
      int total;
      whole = new();
      whole.bundle = bundle;
      whole.serial = released_serial[bundle];
      total = 0;
      for (int i = 0; i < count; i++) begin
        item = slot[bundle][(head[bundle] + i) % WINDOW];
        total += item.data.size();
        if (item.data.size() % 8 != 0)
          whole.odd_fragments++;
        if (item.uncertain)
          whole.optional = 1'b1;
        foreach (item.data[j])
          whole.data.push_back(item.data[j]);
        pool_free += item.chunks;
        held[bundle] -= item.chunks;
        slot[bundle][(head[bundle] + i) % WINDOW] = null;
      end
      head[bundle] = (head[bundle] + count) & SEQ_MASK;
      clear_passed(bundle);
      if (total > mrru[bundle]) begin
        counter[bundle][RX_DROP_MRRU]++;
      end else begin
        counter[bundle][RX_PACKETS]++;
        released_serial[bundle]++;
        released[bundle].push_back(whole);
      end
    endfunction

    // Packets leave in a round over the bundles. The next one comes from the
    // first bundle after the last one released that has a packet waiting.
    function int next_release();
      for (int step = 1; step <= BUNDLES; step++)
        if (released[(release_last + step) % BUNDLES].size() > 0)
          return (release_last + step) % BUNDLES;
      return -1;
    endfunction

    // hunting, release and minimum loss steps until nothing changes
    function void settle();
      bit changed;
      int count;
      fragment item;
      do begin
        changed = 0;
        for (int b = 0; b < BUNDLES; b++) begin
          item = slot[b][head[b] % WINDOW];
          if (state[b] == STATE_HUNTING && item != null) begin
            if (item.first) begin
              state[b] = STATE_RUNNING;
            end else begin
              discard(b, head[b] % WINDOW);
              head[b] = (head[b] + 1) & SEQ_MASK;
              clear_passed(b);
            end
            changed = 1;
          end else if (head_complete(b, count)) begin
            release_head(b, count);
            changed = 1;
          end else if (state[b] != STATE_UNSYNC && gap_passed(b)) begin
            loss_step(b);
            changed = 1;
          end
        end
      end while (changed);
    endfunction

  endclass

  // ==========================================================================
  // Transmit scheduler model
  // ==========================================================================

  // Deficit round robin, one decision for each descriptor. A link is ready
  // while its queue holds a descriptor, and a link that is not ready holds no
  // deficit.
  class scheduler_model;

    int quantum [LINK_NUMBERS];
    int deficit [LINK_NUMBERS];
    int queue   [LINK_NUMBERS][$];
    int current;

    function new();
      reset();
    endfunction

    function void reset();
      current = LINK_NUMBERS - 1;
      for (int l = 0; l < LINK_NUMBERS; l++) begin
        quantum[l] = 512;
        deficit[l] = 0;
        queue[l].delete();
      end
    endfunction

    function void set_class(int link, int rate_class);
      quantum[link] = 512 << rate_class;
    endfunction

    function void enqueue(int link, int length);
      queue[link].push_back(length);
    endfunction

    // the link that sends the next descriptor, or -1 with none ready
    function int dequeue();
      int link;
      link = -1;
      if (queue[current].size() > 0 && deficit[current] > 0)
        link = current;

      // the turn passes to the next ready link in the round
      for (int step = 1; link < 0 && step < LINK_NUMBERS; step++) begin
        if (queue[(current + step) % LINK_NUMBERS].size() > 0) begin
          link = (current + step) % LINK_NUMBERS;
          deficit[link] += quantum[link];
        end
      end

      // a new round on the current link alone
      if (link < 0 && queue[current].size() > 0) begin
        link = current;
        deficit[link] += quantum[link];
      end
      if (link < 0)
        return -1;

      current = link;
      deficit[link] -= queue[link].pop_front();
      if (queue[link].size() == 0)
        deficit[link] = 0;
      return link;
    endfunction

  endclass

  // ==========================================================================
  // Transmit model
  // ==========================================================================

  // Packets expected on the framer side, and the reassembly of what leaves
  // there, per bundle in sequence order.
  class tx_model;

    packet    expected    [BUNDLES][$];
    fragment  pending     [BUNDLES][int];
    int       next_sequence[BUNDLES];
    bit       assembling  [BUNDLES];
    byte unsigned assembly[BUNDLES][$];
    int       lengths     [BUNDLES][$];
    bit       allowed     [LINK_NUMBERS][BUNDLES];
    longint   packets_seen[BUNDLES];
    longint   fragments_seen[BUNDLES];
    longint   skipped     [BUNDLES];
    longint   truncated   [BUNDLES];
    longint   gaps        [BUNDLES];
    longint   link_fragments[LINK_NUMBERS];
    longint   trimmed;
    string    errors[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BUNDLES; b++) begin
        expected[b].delete();
        pending[b].delete();
        next_sequence[b] = 0;
        assembling[b] = 0;
        assembly[b].delete();
        lengths[b].delete();
        packets_seen[b] = 0;
        fragments_seen[b] = 0;
        skipped[b] = 0;
        truncated[b] = 0;
        gaps[b] = 0;
      end
      for (int l = 0; l < LINK_NUMBERS; l++) begin
        link_fragments[l] = 0;
        for (int b = 0; b < BUNDLES; b++)
          allowed[l][b] = 0;
      end
      trimmed = 0;
    endfunction

    function void expect_packet(packet whole);
      expected[whole.bundle].push_back(whole);
    endfunction

    // fragment seen whole on fr_tx_
    function void arrive(fragment item);
      int bundle;
      int outcome;
      if (item.data.size() == 0) begin
        errors.push_back($sformatf("transmit fragment on link %0d with no payload", item.link));
        return;
      end
      bundle = item.data[0] & 8'h0F;
      item.bundle = bundle;
      link_fragments[item.link]++;
      if (!allowed[item.link][bundle])
        errors.push_back($sformatf("transmit fragment of bundle %0d on link %0d, which is not a member", bundle, item.link));
      if (pending[bundle].exists(item.sequence_number) || precedes(item.sequence_number, next_sequence[bundle]))
        errors.push_back($sformatf("bundle %0d sequence_number %0d seen twice", bundle, item.sequence_number));
      pending[bundle][item.sequence_number] = item;
      fragments_seen[bundle]++;
      drain(bundle);
    endfunction

    function void drain(int bundle);
      fragment item;
      while (pending[bundle].exists(next_sequence[bundle])) begin
        item = pending[bundle][next_sequence[bundle]];
        pending[bundle].delete(next_sequence[bundle]);
        next_sequence[bundle] = (next_sequence[bundle] + 1) & SEQ_MASK;
        if (item.first) begin
          if (assembling[bundle])
            cut_short(bundle);
          assembling[bundle] = 1;
          assembly[bundle].delete();
          lengths[bundle].delete();
        end else if (!assembling[bundle]) begin
          if (gaps[bundle] == 0)
            errors.push_back($sformatf("bundle %0d sequence_number %0d carries no B and follows no open packet", bundle, item.sequence_number));
          continue;
        end
        foreach (item.data[i])
          assembly[bundle].push_back(item.data[i]);
        lengths[bundle].push_back(item.data.size());
        if (item.last)
          complete(bundle);
      end
    endfunction

    // a packet whose later fragments were never cut
    function void cut_short(int bundle);
      packet candidate;
      bit prefix;
      while (expected[bundle].size() > 0) begin
        candidate = expected[bundle].pop_front();
        prefix = candidate.data.size() > assembly[bundle].size();
        for (int i = 0; prefix && i < assembly[bundle].size(); i++)
          if (candidate.data[i] != assembly[bundle][i])
            prefix = 0;
        if (prefix && candidate.optional) begin
          truncated[bundle]++;
          assembling[bundle] = 0;
          return;
        end
        if (!candidate.optional) begin
          errors.push_back($sformatf("bundle %0d packet %0d left without its E fragment", bundle, candidate.serial));
          assembling[bundle] = 0;
          return;
        end
        skipped[bundle]++;
      end
      errors.push_back($sformatf("bundle %0d open packet of %0d bytes matches nothing sent", bundle, assembly[bundle].size()));
      assembling[bundle] = 0;
    endfunction

    function void complete(int bundle);
      packet candidate;
      assembling[bundle] = 0;
      while (expected[bundle].size() > 0) begin
        candidate = expected[bundle].pop_front();
        if (same_bytes(candidate.data, assembly[bundle])) begin
          check_lengths(candidate);
          packets_seen[bundle]++;
          return;
        end
        if (!candidate.optional) begin
          errors.push_back($sformatf("bundle %0d packet %0d: %0d bytes expected, %0d bytes reassembled or data differ",
                                     bundle, candidate.serial, candidate.data.size(), assembly[bundle].size()));
          return;
        end
        skipped[bundle]++;
      end
      errors.push_back($sformatf("bundle %0d reassembled a packet of %0d bytes that was never sent", bundle, assembly[bundle].size()));
    endfunction

    // share and trim rules on every fragment of a packet
    function void check_lengths(packet whole);
      int count;
      int length;
      count = lengths[whole.bundle].size();
      for (int i = 0; i < count; i++) begin
        length = lengths[whole.bundle][i];
        if (length > MAX_SHARE)
          errors.push_back($sformatf("bundle %0d packet %0d fragment of %0d bytes", whole.bundle, whole.serial, length));
        if (whole.share_known && length > whole.share)
          errors.push_back($sformatf("bundle %0d packet %0d fragment of %0d bytes above its share %0d",
                                     whole.bundle, whole.serial, length, whole.share));
        if (i < count - 1) begin
          if (length % 8 != 0 || length < MIN_SHARE)
            errors.push_back($sformatf("bundle %0d packet %0d inner fragment of %0d bytes", whole.bundle, whole.serial, length));
          if (whole.share_known && length < whole.share)
            trimmed++;
        end
      end
    endfunction

    // skip sequence numbers that will never come, once traffic has stopped
    function void flush(int bundle);
      int key;
      int lowest;
      bit found;
      while (pending[bundle].size() > 0) begin
        found = 0;
        if (pending[bundle].first(key)) begin
          do begin
            if (!found || precedes(key, lowest))
              lowest = key;
            found = 1;
          end while (pending[bundle].next(key));
        end
        gaps[bundle] += (lowest - next_sequence[bundle]) & SEQ_MASK;
        next_sequence[bundle] = lowest;
        if (assembling[bundle])
          cut_short(bundle);
        assembling[bundle] = 0;
        drain(bundle);
      end
      if (assembling[bundle]) begin
        cut_short(bundle);
        assembling[bundle] = 0;
      end
    endfunction

    function int outstanding(int bundle);
      int count;
      count = 0;
      for (int i = 0; i < expected[bundle].size(); i++)
        if (!expected[bundle][i].optional)
          count++;
      return count;
    endfunction

  endclass

endpackage
