// ============================================================================
// rx_resequencer.sv : receive windows, latest sequences and loss steps
// ============================================================================

module rx_resequencer #(
  parameter int LINKS = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [LINKS-1:0]   cfg_link_enable,
  input  logic [LINKS*4-1:0] cfg_link_bundle,
  input  logic [LINKS-1:0]   cfg_link_added,
  input  logic [LINKS-1:0]   cfg_link_removed,
  input  logic [16*9-1:0]    cfg_chunk_limit,
  input  logic [8:0]         pool_free,

  // decision requests from the parser
  input  logic               fragment_valid,
  output logic               fragment_ready,
  output logic               fragment_stored,
  input  logic [5:0]         fragment_link,
  input  logic [3:0]         fragment_bundle,
  input  logic [23:0]        fragment_sequence,
  input  logic               fragment_begin,
  input  logic               fragment_end,
  input  logic [10:0]        fragment_length,
  input  logic [7:0]         fragment_first_chunk,
  input  logic [7:0]         fragment_last_chunk,
  input  logic [5:0]         fragment_chunks,
  input  logic               pool_request,

  // chunks returned by the reassembler
  input  logic               release_free_valid,
  input  logic [3:0]         release_free_bundle,
  input  logic [5:0]         release_free_count,
  input  logic               free_pending,

  // complete head packets
  output logic               release_valid,
  input  logic               release_ready,
  output logic [3:0]         release_bundle,
  output logic [5:0]         release_slot,
  output logic [6:0]         release_count,
  input  logic               advance_valid,
  input  logic [3:0]         advance_bundle,
  input  logic [6:0]         advance_count,

  // slot records
  input  logic               slot_read_valid,
  output logic               slot_read_ready,
  input  logic [3:0]         slot_read_bundle,
  input  logic [5:0]         slot_read_index,
  output logic               slot_data_valid,
  output logic [26:0]        slot_data,

  // stored fragments to discard
  output logic               discard_valid,
  input  logic               discard_ready,
  output logic [3:0]         discard_bundle,
  output logic [5:0]         discard_slot,

  output logic [31:0]        stat_rx_state,
  output logic               ev_drop_arrival_valid,
  output logic [3:0]         ev_drop_arrival_bundle,
  output logic               ev_lost_valid,
  output logic [3:0]         ev_lost_bundle
);

  localparam int BUNDLES = 16;

  localparam logic [1:0] UNSYNCHRONIZED = 2'd0;
  localparam logic [1:0] HUNTING        = 2'd1;
  localparam logic [1:0] RUNNING        = 2'd2;

  // ==========================================================================
  // Window state
  // ==========================================================================

  logic [1:0]        state [BUNDLES];
  logic [23:0]       head [BUNDLES];
  logic [5:0]        start [BUNDLES];
  logic [6:0]        pending [BUNDLES];
  logic [8:0]        held [BUNDLES];
  // B and E of an empty slot are left as they were, since every use of them
  // is gated by the valid bit
  logic [63:0]       slot_valid [BUNDLES];
  logic [63:0]       slot_begin [BUNDLES];
  logic [63:0]       slot_end [BUNDLES];
  logic [23:0]       latest [LINKS];
  logic [LINKS-1:0]  latest_valid;

  // changes at the coming edge
  logic [BUNDLES-1:0] changed;
  logic [BUNDLES-1:0] reshaped;
  logic [BUNDLES-1:0] head_moved;

  // operation of the cycle
  logic        op_valid;
  logic [3:0]  op_bundle;
  logic        op_set;
  logic [5:0]  op_slot;
  logic        op_step;
  logic        op_start;
  logic        op_unsync;
  logic        op_discard;
  logic        op_lost;

  // ==========================================================================
  // Head search
  // ==========================================================================

  // One search unit serves all bundles. A bundle whose window changes is
  // marked stale, then selected, copied and searched at the next three edges.
  // Its results are fresh when nothing changed after the copy. A store never
  // moves H and never undoes a complete head packet, so results that only
  // missed stores are still settled, which is enough for release and hunting.
  logic [BUNDLES-1:0] stale_any;
  logic [BUNDLES-1:0] stale_shape;
  logic [BUNDLES-1:0] fresh;
  logic [BUNDLES-1:0] settled;

  logic [BUNDLES-1:0] complete_q;
  logic [5:0]         last_slot_q [BUNDLES];
  logic [6:0]         gap_q [BUNDLES];
  logic [BUNDLES-1:0] head_begin_q;
  logic [BUNDLES-1:0] head_valid_q;

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      head_valid_q[bundle] = gap_q[bundle] != 7'd0;
    end
  end

  // selection, in turn after the last one selected
  logic       select_found;
  logic [3:0] select_bundle;
  logic [3:0] select_last;

  always_comb begin
    select_found  = 1'b0;
    select_bundle = 4'd0;
    for (int step = BUNDLES; step >= 1; step--) begin
      logic [3:0] bundle;
      bundle = select_last + 4'(step);
      if (stale_any[bundle]) begin
        select_found  = 1'b1;
        select_bundle = bundle;
      end
    end
  end

  // copy
  logic        copy_valid;
  logic [3:0]  copy_bundle;
  logic        search_valid;
  logic [3:0]  search_bundle;
  logic [63:0] search_slot_valid;
  logic [63:0] search_slot_begin;
  logic [63:0] search_slot_end;
  logic [5:0]  search_start;
  logic [5:0]  search_head;
  logic        search_pending;
  logic        search_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_last       <= 4'd15;
      copy_valid        <= 1'b0;
      copy_bundle       <= '0;
      search_valid      <= 1'b0;
    end else begin
      copy_valid   <= select_found;
      search_valid <= copy_valid;
      if (select_found) begin
        select_last <= select_bundle;
        copy_bundle <= select_bundle;
      end
    end
  end

  // copy, loaded on every edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_bundle     <= '0;
      search_slot_valid <= '0;
      search_slot_begin <= '0;
      search_slot_end   <= '0;
      search_start      <= '0;
      search_head       <= '0;
      search_pending    <= 1'b0;
      search_running    <= 1'b0;
    end else begin
      search_bundle     <= copy_bundle;
      search_slot_valid <= slot_valid[copy_bundle];
      search_slot_begin <= slot_begin[copy_bundle];
      search_slot_end   <= slot_end[copy_bundle];
      search_start      <= start[copy_bundle];
      search_head       <= head[copy_bundle][5:0];
      search_pending    <= pending[copy_bundle] != 7'd0;
      search_running    <= state[copy_bundle] == RUNNING;
    end
  end

  // The packet search starts at the first slot not yet handed to the
  // reassembler and stops at the first slot that is empty or holds E. Slot H
  // stops it too while packets are handed over, so it never runs into their
  // slots. The gap search finds G, the first empty slot at or after H.
  logic       search_complete;
  logic [5:0] search_last;
  logic [6:0] search_gap;
  logic       search_begin;

  always_comb begin
    logic [63:0] head_mark;
    logic [63:0] stop;
    logic [63:0] found;
    logic [63:0] empty;
    logic [63:0] hole;
    logic [5:0]  index;
    logic [5:0]  gap_index;

    head_mark = 64'd1 << search_head;
    stop      = search_slot_end | ~search_slot_valid;
    if (search_pending) begin
      stop = stop | head_mark;
    end
    found = stop & (~64'd0 << search_start);
    if (found == 64'd0) begin
      found = stop;
    end
    found = found & (~found + 64'd1);
    index = 6'd0;
    for (int slot = 0; slot < 64; slot++) begin
      if (found[slot]) begin
        index = index | 6'(slot);
      end
    end

    empty = ~search_slot_valid;
    hole  = empty & (~64'd0 << search_head);
    if (hole == 64'd0) begin
      hole = empty;
    end
    hole = hole & (~hole + 64'd1);
    gap_index = 6'd0;
    for (int slot = 0; slot < 64; slot++) begin
      if (hole[slot]) begin
        gap_index = gap_index | 6'(slot);
      end
    end

    search_complete = search_running
                    & search_slot_valid[search_start]
                    & search_slot_begin[search_start]
                    & |(found & search_slot_end & search_slot_valid
                        & ~(search_pending ? head_mark : 64'd0));
    search_last  = index;
    search_gap   = empty == 64'd0 ? 7'd64 : {1'b0, 6'(gap_index - search_head)};
    search_begin = search_slot_begin[search_head];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_any    <= '0;
      stale_shape  <= '0;
      fresh        <= '1;
      settled      <= '1;
      complete_q   <= '0;
      head_begin_q <= '0;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        gap_q[bundle] <= '0;
      end
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (select_found & select_bundle == 4'(bundle)) begin
          stale_any[bundle]   <= 1'b0;
          stale_shape[bundle] <= 1'b0;
        end else begin
          stale_any[bundle]   <= stale_any[bundle] | changed[bundle];
          stale_shape[bundle] <= stale_shape[bundle] | reshaped[bundle];
        end
        if (search_valid & search_bundle == 4'(bundle)) begin
          fresh[bundle]        <= ~stale_any[bundle] & ~changed[bundle];
          settled[bundle]      <= ~stale_shape[bundle] & ~reshaped[bundle];
          complete_q[bundle]   <= search_complete;
          gap_q[bundle]        <= search_gap;
          head_begin_q[bundle] <= search_begin;
        end else begin
          fresh[bundle]   <= fresh[bundle] & ~changed[bundle];
          settled[bundle] <= settled[bundle] & ~reshaped[bundle];
        end
      end
    end
  end

  logic [BUNDLES-1:0] busy;
  logic               any_busy;

  // A hunting bundle with a fragment at H stays busy until the hunting step
  // has taken it. That step ranks below the decisions, and a B fragment at H
  // may start a complete head packet that a loss step must not discard.
  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      busy[bundle] = complete_q[bundle] | pending[bundle] != 7'd0 | ~fresh[bundle]
                   | (state[bundle] == HUNTING & head_valid_q[bundle]);
    end
  end

  assign any_busy = |busy;

  // ==========================================================================
  // Discard queue
  // ==========================================================================

  localparam int DISCARDS = 4;

  logic [3:0]         discard_queue_bundle [DISCARDS];
  logic [5:0]         discard_queue_slot [DISCARDS];
  logic [2:0]         discard_count;
  logic [1:0]         discard_read;
  logic [1:0]         discard_write;
  logic               discard_push;
  logic [3:0]         discard_push_bundle;
  logic [5:0]         discard_push_slot;
  logic               discard_pop;
  logic               discard_room;

  assign discard_valid  = discard_count != 3'd0;
  assign discard_bundle = discard_queue_bundle[discard_read];
  assign discard_slot   = discard_queue_slot[discard_read];
  assign discard_pop    = discard_valid & discard_ready;
  assign discard_room   = discard_count != 3'(DISCARDS);


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
      discard_read  <= '0;
      discard_write <= '0;
      for (int entry = 0; entry < DISCARDS; entry++) begin
        discard_queue_bundle[entry] <= '0;
        discard_queue_slot[entry]   <= '0;
      end
    end else begin
      discard_count <= discard_count + 3'(discard_push) - 3'(discard_pop);
      discard_read  <= discard_read + 2'(discard_pop);
      discard_write <= discard_write + 2'(discard_push);
      if (discard_push) begin
        discard_queue_bundle[discard_write] <= discard_push_bundle;
        discard_queue_slot[discard_write]   <= discard_push_slot;
      end
    end
  end

  // ==========================================================================
  // Link changes
  // ==========================================================================

  logic [BUNDLES-1:0] resync_request;
  logic [BUNDLES-1:0] resync_add;
  logic               link_event;

  // The register file adds at most one link per cycle, so the added link is
  // found by OR-ing the indices. The bundle is judged a cycle later, from the
  // link table that the same write has already changed.
  logic         added_valid;
  logic [5:0]   added_link;
  logic [5:0]   added_index;
  logic [3:0]   added_bundle;
  logic         added_alone;
  logic [255:0] link_bundles;

  assign link_bundles = 256'(cfg_link_bundle);

  always_comb begin
    added_index = 6'd0;
    for (int link = 0; link < LINKS; link++) begin
      if (cfg_link_added[link]) begin
        added_index = added_index | 6'(link);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added_valid <= 1'b0;
      added_link  <= '0;
    end else begin
      added_valid <= |cfg_link_added;
      added_link  <= added_index;
    end
  end

  // a bundle with another enabled link keeps its window
  always_comb begin
    added_alone = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      if (cfg_link_enable[link] & cfg_link_bundle[link*4 +: 4] == added_bundle
          & added_link != 6'(link)) begin
        added_alone = 1'b0;
      end
    end
  end

  assign added_bundle = link_bundles[added_link*4 +: 4];
  assign resync_add   = added_valid & added_alone ? BUNDLES'(1) << added_bundle : '0;

  assign link_event = |cfg_link_added | |cfg_link_removed;

  // flush of a bundle that was resynchronized
  logic               flush_active;
  logic [3:0]         flush_bundle;
  logic [5:0]         flush_index;
  logic               flush_probed;
  logic               flush_probe_valid;
  logic [5:0]         flush_head;
  logic [6:0]         flush_pending;
  logic               flush_start;
  logic [3:0]         flush_start_bundle;
  logic               flush_in_pending;
  logic               flush_step;
  logic [BUNDLES-1:0] flushing;

  always_comb begin
    flush_start_bundle = 4'd0;
    for (int bundle = BUNDLES - 1; bundle >= 0; bundle--) begin
      if (resync_request[bundle]) begin
        flush_start_bundle = 4'(bundle);
      end
    end
  end

  assign flush_in_pending = 7'(6'(flush_index - flush_head)) < flush_pending;
  assign flushing         = flush_active ? BUNDLES'(1) << flush_bundle : '0;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic        decide_busy;
  logic        decide_pool;
  logic [3:0]  decide_bundle;
  logic [1:0]  decide_state;
  logic [23:6] decide_distance;
  logic        decide_slot_valid;
  logic        decide_room;
  logic        decide_busy_bundle;
  logic        decide_head_valid;
  logic [5:0]  decide_head_slot;
  logic        decide_changed;
  logic        decide_blocked;
  logic        decide_load;

  logic [3:0]  largest_q;
  logic        largest_stable;

  logic [3:0]  request_bundle;
  logic [23:0] request_head;
  logic [9:0]  request_room;

  logic        probe_turn;
  logic [3:0]  probe_bundle;
  logic [5:0]  probe_slot;
  logic        probe_valid;

  // The flush takes the slot lookup in its probe cycles, which costs the
  // decisions one cycle in two while a bundle is flushed.
  assign probe_turn   = flush_active & ~flush_probed;
  assign probe_bundle = probe_turn ? flush_bundle : fragment_bundle;
  assign probe_slot   = probe_turn ? flush_index : fragment_sequence[5:0];
  assign probe_valid  = slot_valid[probe_bundle][probe_slot];

  assign decide_load    = ~decide_busy & (fragment_valid | pool_request) & ~probe_turn;
  assign request_bundle = fragment_valid ? fragment_bundle : largest_q;
  assign request_head   = head[fragment_bundle];
  assign request_room   = 10'(held[fragment_bundle]) + 10'(fragment_chunks);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_busy        <= 1'b0;
      decide_pool        <= 1'b0;
      decide_bundle      <= '0;
      decide_state       <= '0;
      decide_distance    <= '0;
      decide_slot_valid  <= 1'b0;
      decide_room        <= 1'b0;
      decide_busy_bundle <= 1'b0;
      decide_head_valid  <= 1'b0;
      decide_head_slot   <= '0;
      decide_changed     <= 1'b0;
      decide_blocked     <= 1'b0;
    end else begin
      decide_busy <= decide_load;
      if (decide_load) begin
        decide_pool        <= ~fragment_valid;
        decide_bundle      <= request_bundle;
        decide_state       <= state[request_bundle];
        decide_distance    <= 18'((fragment_sequence - request_head) >> 6);
        decide_slot_valid  <= probe_valid;
        decide_room        <= request_room <= 10'(cfg_chunk_limit[fragment_bundle*9 +: 9]);
        decide_head_valid  <= head_valid_q[request_bundle];
        decide_head_slot   <= head[request_bundle][5:0];
        decide_changed     <= changed[request_bundle];
        if (fragment_valid) begin
          decide_busy_bundle <= busy[fragment_bundle];
          decide_blocked     <= discard_valid | free_pending | flushing[fragment_bundle]
                              | resync_request[fragment_bundle] | link_event
                              | (state[fragment_bundle] == UNSYNCHRONIZED & pending[fragment_bundle] != 7'd0);
        end else begin
          decide_busy_bundle <= any_busy | free_pending | discard_valid | flush_active
                              | ~largest_stable | held[largest_q] == 9'd0;
          decide_blocked     <= 1'b0;
        end
      end
    end
  end

  // A fragment waits while a discard is on its way, because the slot record
  // must be read before a new fragment can overwrite it, and the chunk count
  // is right only once the chunks are back.
  typedef enum logic [2:0] {
    OUTCOME_NONE,
    OUTCOME_START,
    OUTCOME_STORE,
    OUTCOME_DROP,
    OUTCOME_LOSS
  } outcome_t;

  outcome_t outcome;
  logic     decide_abort;
  logic     late;
  logic     in_window;

  assign late      = decide_distance[23];
  assign in_window = decide_distance == 18'd0;

  always_comb begin
    decide_abort = decide_changed | decide_blocked
                 | (advance_valid & advance_bundle == decide_bundle);
    outcome = OUTCOME_NONE;
    if (decide_busy & ~decide_abort) begin
      if (decide_pool) begin
        if (pool_request & ~decide_busy_bundle & pool_free == 9'd0) begin
          outcome = OUTCOME_LOSS;
        end
      end else if (decide_state == UNSYNCHRONIZED) begin
        outcome = fragment_begin ? OUTCOME_START : OUTCOME_DROP;
      end else if (late | (in_window & decide_slot_valid)) begin
        outcome = OUTCOME_DROP;
      end else if (in_window & decide_room) begin
        outcome = OUTCOME_STORE;
      end else if (~decide_busy_bundle) begin
        outcome = OUTCOME_LOSS;
      end
    end
    // a loss step that discards needs room in the discard queue
    if (outcome == OUTCOME_LOSS & decide_head_valid & ~discard_room) begin
      outcome = OUTCOME_NONE;
    end
  end

  assign fragment_ready  = ~decide_pool & (outcome == OUTCOME_START
                                         | outcome == OUTCOME_STORE
                                         | outcome == OUTCOME_DROP);
  assign fragment_stored = outcome == OUTCOME_START | outcome == OUTCOME_STORE;

  // ==========================================================================
  // Largest bundle for the pool rule
  // ==========================================================================

  // The counts are scanned one bundle per cycle. A result is kept only from
  // a pass of sixteen cycles in which no count changed.
  logic       held_changed;
  logic [3:0] scan_index;
  logic [8:0] scan_value;
  logic [3:0] scan_best;
  logic       scan_clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index     <= '0;
      scan_value     <= '0;
      scan_best      <= '0;
      scan_clean     <= 1'b0;
      largest_q      <= '0;
      largest_stable <= 1'b0;
    end else begin
      logic [8:0] best_value;
      logic [3:0] best_index;
      best_value = scan_value;
      best_index = scan_best;
      if (scan_index == 4'd0 | held[scan_index] > scan_value) begin
        best_value = held[scan_index];
        best_index = scan_index;
      end
      scan_index <= scan_index + 4'd1;
      scan_value <= best_value;
      scan_best  <= best_index;
      scan_clean <= (scan_clean | scan_index == 4'd0) & ~held_changed;
      if (scan_index == 4'd15) begin
        largest_q      <= best_index;
        largest_stable <= scan_clean & ~held_changed;
      end else begin
        largest_stable <= largest_stable & ~held_changed;
      end
    end
  end

  // ==========================================================================
  // Minimum rule
  // ==========================================================================

  // Each bundle has a turn of four cycles, in which its enabled links are
  // checked sixteen at a time against H and G = H + gap, both taken at the
  // start of the turn. G precedes M when every one of them is valid and lies
  // 1 to 2**23 - 1 ahead of G. A link whose latest sequence H has passed
  // loses its valid bit on the way.
  localparam int GROUPS = (LINKS + 15) / 16;

  logic [1:0]  check_phase;
  logic [3:0]  check_bundle;
  logic [23:0] check_head;
  logic [6:0]  check_offset;
  logic        check_steady;
  logic        check_clean;
  logic        check_now;
  logic [15:0] group_passed;
  logic        check_good;
  logic        check_member;
  logic        group_good;
  logic        group_member;
  logic        turn_end;
  logic        turn_pass;
  logic [3:0]  next_bundle;

  always_comb begin
    group_good   = 1'b1;
    group_member = 1'b0;
    group_passed = '0;
    for (int member = 0; member < 16; member++) begin
      logic        enrolled;
      logic        known;
      logic [23:0] sample;
      logic [23:0] offset;
      logic        beyond_gap;
      logic        within_half;
      enrolled = 1'b0;
      known    = 1'b0;
      sample   = 24'd0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group * 16 + member < LINKS) begin
          if (check_phase == 2'(group)) begin
            enrolled = cfg_link_enable[group*16 + member]
                     & cfg_link_bundle[(group*16 + member)*4 +: 4] == check_bundle;
            known    = latest_valid[group*16 + member];
            sample   = latest[group*16 + member];
          end
        end
      end
      // G lies at most 64 past H, so the offset from H decides both tests
      offset      = sample - check_head;
      beyond_gap  = offset[23:7] != 17'd0 | offset[6:0] > check_offset;
      within_half = ~offset[23] | (offset[22:7] == 16'd0 & offset[6:0] < check_offset);
      if (enrolled) begin
        group_member = 1'b1;
        if (~known | ~beyond_gap | ~within_half) begin
          group_good = 1'b0;
        end
        if (known & offset[23] & offset[22:0] != 23'd0) begin
          group_passed[member] = 1'b1;
        end
      end
    end
  end

  assign next_bundle = check_bundle + 4'd1;
  assign turn_end    = check_phase == 2'd3;
  assign check_now   = check_steady & ~head_moved[check_bundle] & ~link_event;
  assign turn_pass   = turn_end & check_now & check_clean
                     & check_good & group_good & (check_member | group_member);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_phase  <= '0;
      check_bundle <= '0;
      check_head   <= '0;
      check_offset <= '0;
      check_steady <= 1'b0;
      check_clean  <= 1'b0;
      check_good   <= 1'b1;
      check_member <= 1'b0;
    end else begin
      check_phase <= check_phase + 2'd1;
      if (turn_end) begin
        check_bundle <= next_bundle;
        check_head   <= head[next_bundle];
        check_offset <= gap_q[next_bundle];
        check_steady <= ~head_moved[next_bundle] & ~link_event;
        check_clean  <= fresh[next_bundle];
        check_good   <= 1'b1;
        check_member <= 1'b0;
      end else begin
        check_steady <= check_now;
        check_good   <= check_good & group_good;
        check_member <= check_member | group_member;
      end
    end
  end

  // Loss steps go on from H up to G while G stays where the check found it:
  // each step moves H on by one and brings G one slot nearer. A store into G
  // moves G away and ends them.
  logic       hold_valid;
  logic [3:0] hold_bundle;
  logic [6:0] hold_remaining;
  logic       hold_step;
  logic       hold_match;
  logic       hold_cancel;
  logic       step_ready;
  logic       step_discard;
  logic [5:0] step_slot;
  logic       hold_touched;
  logic       hold_blocked;
  logic       minimum_step;

  assign hold_step  = hold_valid & op_valid & op_bundle == hold_bundle & op_step;
  assign hold_match = gap_q[hold_bundle] == hold_remaining;

  // The holder cannot step while its head packet is complete or being sent,
  // while it hunts with a fragment at H, or while it is unsynchronized. The
  // next bundle whose test passes then takes the steps from it, so a bundle
  // held up on tm_rx_ holds up no other bundle's loss steps.
  assign hold_blocked = state[hold_bundle] == UNSYNCHRONIZED
                      | complete_q[hold_bundle] | pending[hold_bundle] != 7'd0
                      | (state[hold_bundle] == HUNTING & head_valid_q[hold_bundle]);

  assign hold_cancel = link_event
                     | (fresh[hold_bundle] & ~hold_match)
                     | (advance_valid & advance_bundle == hold_bundle)
                     | (op_valid & op_bundle == hold_bundle & (op_start | op_unsync))
                     | (hold_step & hold_remaining == 7'd0)
                     | (turn_end & check_bundle == hold_bundle & ~turn_pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid     <= 1'b0;
      hold_bundle    <= '0;
      hold_remaining <= '0;
      step_ready     <= 1'b0;
      step_discard   <= 1'b0;
      step_slot      <= '0;
      hold_touched   <= 1'b0;
    end else begin
      step_ready   <= 1'b0;
      step_discard <= head_valid_q[hold_bundle];
      step_slot    <= head[hold_bundle][5:0];
      hold_touched <= changed[hold_bundle];
      if (turn_pass & (~hold_valid | hold_cancel | hold_blocked | hold_bundle == check_bundle)) begin
        hold_valid     <= 1'b1;
        hold_bundle    <= check_bundle;
        hold_remaining <= check_offset;
      end else if (hold_cancel) begin
        hold_valid <= 1'b0;
      end else if (hold_valid) begin
        if (hold_step) begin
          hold_remaining <= hold_remaining - 7'd1;
        end
        step_ready <= fresh[hold_bundle] & hold_match & ~hold_blocked;
      end
    end
  end

  // A change at the last edge, a step of its own among them, voids the step.
  // A link change in the same cycle is taken as coming after the step, and
  // cancels the steps that follow.
  assign minimum_step = step_ready & hold_valid & ~hold_touched
                      & ~(advance_valid & advance_bundle == hold_bundle);

  // ==========================================================================
  // Hunting
  // ==========================================================================

  // The bundle to serve is picked a cycle ahead and checked again in the
  // cycle of the step.
  logic               hunt_pick_valid;
  logic [3:0]         hunt_pick_bundle;
  logic               hunt_pick_begin;
  logic [5:0]         hunt_pick_slot;
  logic               hunt_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_pick_valid  <= 1'b0;
      hunt_pick_bundle <= '0;
      hunt_pick_begin  <= 1'b0;
      hunt_pick_slot   <= '0;
    end else begin
      hunt_pick_valid <= 1'b0;
      for (int bundle = BUNDLES - 1; bundle >= 0; bundle--) begin
        if (state[bundle] == HUNTING & head_valid_q[bundle] & settled[bundle]) begin
          hunt_pick_valid  <= 1'b1;
          hunt_pick_bundle <= 4'(bundle);
          hunt_pick_begin  <= head_begin_q[bundle];
          hunt_pick_slot   <= head[bundle][5:0];
        end
      end
    end
  end

  assign hunt_found = hunt_pick_valid & settled[hunt_pick_bundle]
                    & ~(advance_valid & advance_bundle == hunt_pick_bundle);

  // ==========================================================================
  // Window operation of the cycle
  // ==========================================================================

  // One operation per cycle changes a window, by priority: the decision, the
  // minimum rule, hunting, then a flush. Head advances come on top, and the
  // others lose on the bundle that advances. All but the decision are formed
  // from registers, so the late outcome of the decision only selects.
  logic       back_valid;
  logic [3:0] back_bundle;
  logic       back_clear;
  logic [5:0] back_slot;
  logic       back_step;
  logic       back_run;
  logic       back_unsync;
  logic       back_discard;
  logic       back_lost;
  logic       back_flush;
  logic       back_go;
  logic       decision_busy;

  always_comb begin
    back_valid   = 1'b0;
    back_bundle  = 4'd0;
    back_clear   = 1'b0;
    back_slot    = 6'd0;
    back_step    = 1'b0;
    back_run     = 1'b0;
    back_unsync  = 1'b0;
    back_discard = 1'b0;
    back_lost    = 1'b0;
    back_flush   = 1'b0;
    if (minimum_step & (~step_discard | discard_room)) begin
      back_valid   = 1'b1;
      back_bundle  = hold_bundle;
      back_clear   = step_discard;
      back_slot    = step_slot;
      back_step    = 1'b1;
      back_discard = step_discard;
      back_lost    = ~step_discard;
    end else if (hunt_found & (hunt_pick_begin | discard_room)) begin
      back_valid  = 1'b1;
      back_bundle = hunt_pick_bundle;
      back_slot   = hunt_pick_slot;
      if (hunt_pick_begin) begin
        back_run = 1'b1;
      end else begin
        back_clear   = 1'b1;
        back_step    = 1'b1;
        back_discard = 1'b1;
      end
    end else if (flush_active & flush_probed) begin
      back_flush   = 1'b1;
      back_valid   = flush_probe_valid & ~flush_in_pending & discard_room;
      back_bundle  = flush_bundle;
      back_clear   = 1'b1;
      back_slot    = flush_index;
      back_discard = 1'b1;
    end else if (~flush_active & |resync_request) begin
      back_valid  = 1'b1;
      back_bundle = flush_start_bundle;
      back_unsync = 1'b1;
    end
  end

  assign decision_busy = outcome != OUTCOME_NONE;
  assign back_go       = back_valid & ~decision_busy;
  assign flush_step    = back_flush & ~decision_busy
                       & (~flush_probe_valid | flush_in_pending | discard_room);

  always_comb begin
    op_valid    = 1'b0;
    op_bundle   = back_bundle;
    op_set      = 1'b0;
    op_slot     = back_slot;
    op_step     = 1'b0;
    op_start    = 1'b0;
    op_unsync   = 1'b0;
    op_discard  = 1'b0;
    op_lost     = 1'b0;
    if (outcome == OUTCOME_START | outcome == OUTCOME_STORE) begin
      op_valid  = 1'b1;
      op_bundle = decide_bundle;
      op_set    = 1'b1;
      op_slot   = fragment_sequence[5:0];
      op_start  = outcome == OUTCOME_START;
    end else if (outcome == OUTCOME_LOSS) begin
      op_valid   = 1'b1;
      op_bundle  = decide_bundle;
      op_slot    = decide_head_slot;
      op_step    = 1'b1;
      op_discard = decide_head_valid;
      op_lost    = ~decide_head_valid;
    end else if (back_go) begin
      op_valid   = 1'b1;
      op_step    = back_step;
      op_unsync  = back_unsync;
      op_discard = back_discard;
      op_lost    = back_lost;
    end
  end

  assign flush_start         = op_unsync;
  assign discard_push        = op_discard;
  assign discard_push_bundle = op_bundle;
  assign discard_push_slot   = op_slot;

  // flush progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active      <= 1'b0;
      flush_bundle      <= '0;
      flush_index       <= '0;
      flush_probed      <= 1'b0;
      flush_probe_valid <= 1'b0;
      flush_head        <= '0;
      flush_pending     <= '0;
    end else if (flush_start) begin
      flush_active  <= 1'b1;
      flush_bundle  <= flush_start_bundle;
      flush_index   <= '0;
      flush_probed  <= 1'b0;
      flush_head    <= head[flush_start_bundle][5:0];
      flush_pending <= pending[flush_start_bundle];
    end else if (flush_active) begin
      if (~flush_probed) begin
        flush_probed      <= 1'b1;
        flush_probe_valid <= probe_valid;
      end else if (flush_step) begin
        flush_probed <= 1'b0;
        flush_index  <= flush_index + 6'd1;
        if (flush_index == 6'd63) begin
          flush_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_request <= '0;
    end else begin
      resync_request <= (resync_request & ~(flush_start ? BUNDLES'(1) << flush_start_bundle : '0))
                      | resync_add;
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  logic       offer_valid;
  logic [3:0] offer_bundle;
  logic [5:0] offer_slot;
  logic [6:0] offer_count;
  logic [5:0] offer_after;
  logic [3:0] offer_last;
  logic       take;
  logic       pick_found;
  logic [3:0] pick_bundle;

  assign release_valid  = offer_valid & settled[offer_bundle];
  assign release_bundle = offer_bundle;
  assign release_slot   = offer_slot;
  assign release_count  = offer_count;
  assign take           = release_valid & release_ready;

  // bundles in turn after the last one offered
  always_comb begin
    pick_found  = 1'b0;
    pick_bundle = 4'd0;
    for (int step = BUNDLES; step >= 1; step--) begin
      logic [3:0] bundle;
      bundle = offer_last + 4'(step);
      if (complete_q[bundle] & settled[bundle]) begin
        pick_found  = 1'b1;
        pick_bundle = bundle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid  <= 1'b0;
      offer_bundle <= '0;
      offer_slot   <= '0;
      offer_count  <= '0;
      offer_after  <= '0;
      offer_last   <= 4'd15;
    end else if (offer_valid) begin
      if (take | ~settled[offer_bundle]) begin
        offer_valid <= 1'b0;
      end
    end else if (pick_found) begin
      offer_valid  <= 1'b1;
      offer_bundle <= pick_bundle;
      offer_last   <= pick_bundle;
      offer_slot   <= start[pick_bundle];
      offer_count  <= {1'b0, 6'(last_slot_q[pick_bundle] - start[pick_bundle])} + 7'd1;
      offer_after  <= last_slot_q[pick_bundle] + 6'd1;
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  logic [63:0] advance_mask;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      advance_mask[slot] = 7'(6'(6'(slot) - head[advance_bundle][5:0])) < advance_count;
    end
  end

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      changed[bundle] = (advance_valid & advance_bundle == 4'(bundle))
                      | (take & offer_bundle == 4'(bundle))
                      | (op_valid & op_bundle == 4'(bundle));
      reshaped[bundle] = (advance_valid & advance_bundle == 4'(bundle))
                       | (take & offer_bundle == 4'(bundle))
                       | (op_valid & op_bundle == 4'(bundle) & (~op_set | op_start));
      head_moved[bundle] = (advance_valid & advance_bundle == 4'(bundle))
                         | (op_valid & op_bundle == 4'(bundle) & (op_step | op_start));
    end
  end

  // sums for the bundle that takes or advances
  logic [23:0] advance_head;
  logic [6:0]  advance_pending;
  logic [6:0]  take_pending;

  assign advance_head    = head[advance_bundle] + 24'(advance_count);
  assign advance_pending = pending[advance_bundle] - advance_count
                         + (take & offer_bundle == advance_bundle ? offer_count : 7'd0);
  assign take_pending    = pending[offer_bundle] + offer_count;

  // decoded writes
  logic               store_go;
  logic               start_go;
  logic               loss_go;
  logic [BUNDLES-1:0] decide_hit;
  logic [BUNDLES-1:0] back_hit;
  logic [BUNDLES-1:0] advance_hit;
  logic [63:0]        store_slot_hit;
  logic [63:0]        loss_slot_hit;
  logic [63:0]        back_slot_hit;

  assign store_go = decide_busy & ~decide_abort & ~decide_pool
                  & (decide_state == UNSYNCHRONIZED ? fragment_begin
                                                   : in_window & ~decide_slot_valid & decide_room);
  assign start_go = outcome == OUTCOME_START;
  assign loss_go  = outcome == OUTCOME_LOSS;

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      decide_hit[bundle]  = decide_bundle == 4'(bundle);
      back_hit[bundle]    = back_bundle == 4'(bundle);
      advance_hit[bundle] = advance_valid & advance_bundle == 4'(bundle);
    end
    for (int slot = 0; slot < 64; slot++) begin
      store_slot_hit[slot] = fragment_sequence[5:0] == 6'(slot);
      loss_slot_hit[slot]  = decide_head_slot == 6'(slot);
      back_slot_hit[slot]  = back_slot == 6'(slot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        state[bundle] <= UNSYNCHRONIZED;
      end
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        logic stepped;
        stepped = (loss_go & decide_hit[bundle]) | (back_go & back_step & back_hit[bundle]);
        if (start_go & decide_hit[bundle]) begin
          state[bundle] <= RUNNING;
        end
        if (stepped) begin
          state[bundle] <= HUNTING;
        end
        if (back_go & back_run & back_hit[bundle]) begin
          state[bundle] <= RUNNING;
        end
        if (back_go & back_unsync & back_hit[bundle]) begin
          state[bundle] <= UNSYNCHRONIZED;
        end
      end
    end
  end

  // window clock gates
  // The gates are also open while the reset is asserted, so that a simulation
  // that starts in reset still clears these flops at a clock edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_window
    logic map_load;
    logic head_load;
    logic map_clk;
    logic head_clk;

    // The gates open on every decision and every window step of the bundle,
    // whatever the outcome, because the outcome and the decision's priority
    // over the steps settle late in the cycle.
    assign map_load  = (decide_busy & decide_hit[bundle])
                     | (back_valid & back_clear & back_hit[bundle])
                     | advance_hit[bundle];
    assign head_load = (decide_busy & decide_hit[bundle])
                     | (back_valid & back_step & back_hit[bundle])
                     | (take & offer_bundle == 4'(bundle))
                     | advance_hit[bundle]
                     | (search_valid & search_bundle == 4'(bundle));

    // reorder maps
    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_load | in_reset),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[bundle] <= '0;
        slot_begin[bundle] <= '0;
        slot_end[bundle]   <= '0;
      end else begin
        for (int slot = 0; slot < 64; slot++) begin
          logic stored;
          logic cleared;
          stored  = store_go & decide_hit[bundle] & store_slot_hit[slot];
          cleared = (loss_go & decide_head_valid & decide_hit[bundle] & loss_slot_hit[slot])
                  | (back_go & back_clear & back_hit[bundle] & back_slot_hit[slot])
                  | (advance_hit[bundle] & advance_mask[slot]);
          if (stored) begin
            slot_valid[bundle][slot] <= 1'b1;
            slot_begin[bundle][slot] <= fragment_begin;
            slot_end[bundle][slot]   <= fragment_end;
          end else if (cleared) begin
            slot_valid[bundle][slot] <= 1'b0;
          end
        end
      end
    end

    // head, start, pending count and last slot
    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load | in_reset),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head[bundle]        <= '0;
        start[bundle]       <= '0;
        pending[bundle]     <= '0;
        last_slot_q[bundle] <= '0;
      end else begin
        logic stepped;
        stepped = (loss_go & decide_hit[bundle]) | (back_go & back_step & back_hit[bundle]);
        if (take & offer_bundle == 4'(bundle)) begin
          pending[bundle] <= take_pending;
          start[bundle]   <= offer_after;
        end
        if (advance_hit[bundle]) begin
          pending[bundle] <= advance_pending;
          head[bundle]    <= advance_head;
        end
        if (start_go & decide_hit[bundle]) begin
          head[bundle]  <= fragment_sequence;
          start[bundle] <= fragment_sequence[5:0];
        end
        if (stepped) begin
          head[bundle]  <= head[bundle] + 24'd1;
          start[bundle] <= start[bundle] + 6'd1;
        end
        if (search_valid & search_bundle == 4'(bundle)) begin
          last_slot_q[bundle] <= search_last;
        end
      end
    end
  end

  // chunks held per bundle
  // A store is always on the parser's fragment bundle, whose sum the decision
  // has formed already.
  logic       held_store;
  logic [8:0] held_stored;
  logic [8:0] held_freed;

  assign held_store   = op_valid & op_set;
  assign held_changed = release_free_valid | held_store;
  assign held_stored = 9'(request_room)
                     - (release_free_valid & release_free_bundle == fragment_bundle
                        ? 9'(release_free_count) : 9'd0);
  assign held_freed  = held[release_free_bundle] - 9'(release_free_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        held[bundle] <= '0;
      end
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (held_store & fragment_bundle == 4'(bundle)) begin
          held[bundle] <= held_stored;
        end else if (release_free_valid & release_free_bundle == 4'(bundle)) begin
          held[bundle] <= held_freed;
        end
      end
    end
  end

  // latest sequence per link
  // A fragment sets its link's valid bit when it synchronizes the bundle, or
  // on a synchronized bundle when it does not precede H (d = s - H at most
  // 2**23), so a late fragment never makes its link look ahead.
  logic known_set;
  logic half_way;

  assign half_way  = decide_distance == 18'h20000 & fragment_sequence[5:0] == decide_head_slot;
  assign known_set = fragment_ready
                   & (decide_state == UNSYNCHRONIZED ? start_go : ~late | half_way);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_valid <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (link / 16 < GROUPS && check_phase == 2'(link / 16) && check_now
            && group_passed[link % 16]) begin
          latest_valid[link] <= 1'b0;
        end
        if (known_set & fragment_link == 6'(link)) begin
          latest_valid[link] <= 1'b1;
        end
        if (cfg_link_added[link] | cfg_link_removed[link]) begin
          latest_valid[link] <= 1'b0;
        end
      end
    end
  end

  // Each link's sequence has a clock gate of its own, which costs far less
  // than a load enable on each of its 24 flops.
  for (genvar link = 0; link < LINKS; link++) begin : g_latest
    logic        latest_clk;
    logic [23:0] sequence_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fragment_ready & fragment_link == 6'(link)),
      .test_enable (scan_en),
      .gated_clk   (latest_clk)
    );

    always_ff @(posedge latest_clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_q <= '0;
      end else begin
        sequence_q <= fragment_sequence;
      end
    end

    assign latest[link] = sequence_q;
  end

  // ==========================================================================
  // Slot records
  // ==========================================================================

  // Records are written the cycle after the decision and go ahead of reads,
  // so a record is in the macro before its slot can be offered for release.
  logic        record_write;
  logic        record_macro;
  logic [8:0]  record_addr;
  logic [31:0] record_data;
  logic [1:0]  ram_request;
  logic [1:0]  ram_write;
  logic [8:0]  ram_addr [2];
  logic [26:0] ram_rdata [2];
  logic        read_issue;
  logic        read_valid_1;
  logic        read_valid_2;
  logic        read_macro_1;
  logic        read_macro_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      record_macro <= 1'b0;
      record_addr  <= '0;
      record_data  <= '0;
    end else begin
      record_write <= op_valid & op_set;
      if (op_valid & op_set) begin
        record_macro <= op_bundle[3];
        record_addr  <= {op_bundle[2:0], op_slot};
        record_data  <= {5'd0, fragment_length, fragment_last_chunk, fragment_first_chunk};
      end
    end
  end

  assign slot_read_ready = ~(record_write & record_macro == slot_read_bundle[3]);
  assign read_issue      = slot_read_valid & slot_read_ready;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      ram_request[macro] = 1'b0;
      ram_write[macro]   = 1'b0;
      ram_addr[macro]    = {slot_read_bundle[2:0], slot_read_index};
      if (record_write & record_macro == 1'(macro)) begin
        ram_request[macro] = 1'b1;
        ram_write[macro]   = 1'b1;
        ram_addr[macro]    = record_addr;
      end else if (read_issue & slot_read_bundle[3] == 1'(macro)) begin
        ram_request[macro] = 1'b1;
      end
    end
  end

  // record bits 31:27 are zero and are not read back
  sram_512x32 #(
    .READ_BITS (27)
  ) u_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ram_request[0]),
    .write   (ram_write[0]),
    .addr    (ram_addr[0]),
    .wdata   (record_data),
    .rdata   (ram_rdata[0])
  );

  sram_512x32 #(
    .READ_BITS (27)
  ) u_ram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ram_request[1]),
    .write   (ram_write[1]),
    .addr    (ram_addr[1]),
    .wdata   (record_data),
    .rdata   (ram_rdata[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1    <= 1'b0;
      read_valid_2    <= 1'b0;
      read_macro_1    <= 1'b0;
      read_macro_2    <= 1'b0;
      slot_data_valid <= 1'b0;
      slot_data       <= '0;
    end else begin
      read_valid_1    <= read_issue;
      read_valid_2    <= read_valid_1;
      read_macro_1    <= slot_read_bundle[3];
      read_macro_2    <= read_macro_1;
      slot_data_valid <= read_valid_2;
      if (read_valid_2) begin
        slot_data <= ram_rdata[read_macro_2];
      end
    end
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      stat_rx_state[bundle*2 +: 2] = state[bundle];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop_arrival_valid  <= 1'b0;
      ev_drop_arrival_bundle <= '0;
      ev_lost_valid          <= 1'b0;
      ev_lost_bundle         <= '0;
    end else begin
      ev_drop_arrival_valid  <= outcome == OUTCOME_DROP;
      ev_drop_arrival_bundle <= decide_bundle;
      ev_lost_valid          <= op_valid & op_lost;
      ev_lost_bundle         <= op_bundle;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   store_go == (outcome == OUTCOME_START | outcome == OUTCOME_STORE))
    else $error("store enable differs from the outcome");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_go |-> ~decide_slot_valid)
    else $error("store into a slot that was full at the load");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) op_valid & op_set |-> decide_bundle == fragment_bundle)
    else $error("store on a bundle other than the fragment's");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(cfg_link_added))
    else $error("more than one link added in a cycle");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) discard_push |-> discard_room)
    else $error("discard queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   advance_valid |-> pending[advance_bundle] >= advance_count)
    else $error("advance past the packets handed over");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   op_valid & op_set |-> ~slot_valid[op_bundle][op_slot])
    else $error("fragment stored into an occupied slot");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   release_free_valid |-> held[release_free_bundle] >= 9'(release_free_count))
    else $error("more chunks returned than the bundle holds");

endmodule

