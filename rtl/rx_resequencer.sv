// ============================================================================
// rx_resequencer.sv : receive windows, latest sequences and loss steps
// ============================================================================

module rx_resequencer #(
  parameter int LINKS = 64
) (
  input  logic               clk,
  input  logic               rst_n,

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
  output logic [31:0]        slot_data,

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

  // Values derived from the state are registered, so they describe the state
  // of the cycle before. A bundle changed at the last edge (changed_q) is
  // therefore never judged on them in the cycle that follows.
  logic [BUNDLES-1:0] complete_q;
  logic [5:0]         last_slot_q [BUNDLES];
  logic [BUNDLES-1:0] head_valid_q;
  logic [BUNDLES-1:0] head_begin_q;
  logic [BUNDLES-1:0] changed_q;
  logic [BUNDLES-1:0] changed;
  logic [BUNDLES-1:0] head_moved;

  // ==========================================================================
  // Head packet
  // ==========================================================================

  // The search starts at the first slot not yet handed to the reassembler and
  // stops at the first slot that is empty or holds E. Slot H stops it too
  // while packets are handed over, so it never runs into their slots.
  logic [BUNDLES-1:0] complete_next;
  logic [5:0]         last_slot_next [BUNDLES];
  logic [BUNDLES-1:0] head_valid_next;
  logic [BUNDLES-1:0] head_begin_next;

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      logic [63:0] head_mark;
      logic [63:0] stop;
      logic [63:0] upper;
      logic [63:0] found;
      logic [5:0]  index;

      head_mark = 64'd1 << head[bundle][5:0];
      stop      = slot_end[bundle] | ~slot_valid[bundle];
      if (pending[bundle] != 7'd0) begin
        stop = stop | head_mark;
      end
      upper = ~64'd0 << start[bundle];
      found = stop & upper;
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

      complete_next[bundle] = state[bundle] == RUNNING
                            & slot_valid[bundle][start[bundle]]
                            & slot_begin[bundle][start[bundle]]
                            & |(found & slot_end[bundle] & slot_valid[bundle]
                                & ~(pending[bundle] != 7'd0 ? head_mark : 64'd0));
      last_slot_next[bundle]  = index;
      head_valid_next[bundle] = |(slot_valid[bundle] & head_mark);
      head_begin_next[bundle] = |(slot_begin[bundle] & head_mark);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q   <= '0;
      head_valid_q <= '0;
      head_begin_q <= '0;
      changed_q    <= '0;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        last_slot_q[bundle] <= '0;
      end
    end else begin
      complete_q   <= complete_next;
      head_valid_q <= head_valid_next;
      head_begin_q <= head_begin_next;
      changed_q    <= changed;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        last_slot_q[bundle] <= last_slot_next[bundle];
      end
    end
  end

  logic [BUNDLES-1:0] busy;
  logic               any_busy;

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      busy[bundle] = complete_q[bundle] | pending[bundle] != 7'd0 | changed_q[bundle];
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

  always_comb begin
    resync_add = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (cfg_link_added[link]) begin
        resync_add[cfg_link_bundle[link*4 +: 4]] = 1'b1;
      end
    end
  end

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
  logic        decide_dirty;
  logic        decide_blocked;
  logic        decide_load;

  logic [3:0]  largest_q;
  logic        largest_stable;

  logic [3:0]  request_bundle;
  logic [23:0] request_head;
  logic [9:0]  request_room;

  assign decide_load    = ~decide_busy & (fragment_valid | pool_request);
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
      decide_dirty       <= 1'b0;
      decide_blocked     <= 1'b0;
    end else begin
      decide_busy <= decide_load;
      if (decide_load) begin
        decide_pool        <= ~fragment_valid;
        decide_bundle      <= request_bundle;
        decide_state       <= state[request_bundle];
        decide_distance    <= 18'((fragment_sequence - request_head) >> 6);
        decide_slot_valid  <= slot_valid[fragment_bundle][fragment_sequence[5:0]];
        decide_room        <= request_room <= 10'(cfg_chunk_limit[fragment_bundle*9 +: 9]);
        decide_head_valid  <= head_valid_q[request_bundle];
        decide_dirty       <= changed_q[request_bundle];
        if (fragment_valid) begin
          decide_busy_bundle <= busy[fragment_bundle];
          decide_blocked     <= discard_valid | free_pending | flushing[fragment_bundle]
                              | resync_request[fragment_bundle]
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
    decide_abort = decide_dirty | changed_q[decide_bundle] | decide_blocked
                 | resync_request[decide_bundle] | flushing[decide_bundle]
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

  logic [8:0] group_value [4];
  logic [3:0] group_index [4];
  logic       held_changed;
  logic       held_changed_q;
  logic       held_changed_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 4; group++) begin
        group_value[group] <= '0;
        group_index[group] <= '0;
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        logic [8:0] best_value;
        logic [3:0] best_index;
        best_value = held[group*4];
        best_index = 4'(group*4);
        for (int member = 1; member < 4; member++) begin
          if (held[group*4+member] > best_value) begin
            best_value = held[group*4+member];
            best_index = 4'(group*4+member);
          end
        end
        group_value[group] <= best_value;
        group_index[group] <= best_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest_q       <= '0;
      held_changed_q  <= 1'b0;
      held_changed_q2 <= 1'b0;
    end else begin
      logic [8:0] best_value;
      logic [3:0] best_index;
      best_value = group_value[0];
      best_index = group_index[0];
      for (int group = 1; group < 4; group++) begin
        if (group_value[group] > best_value) begin
          best_value = group_value[group];
          best_index = group_index[group];
        end
      end
      largest_q       <= best_index;
      held_changed_q  <= held_changed;
      held_changed_q2 <= held_changed_q;
    end
  end

  // the pipeline result is exact once the counts have been still for two edges
  assign largest_stable = ~held_changed_q & ~held_changed_q2;

  // ==========================================================================
  // Minimum rule
  // ==========================================================================

  // Every enabled link of the bundle must have a valid latest sequence that
  // lies ahead of H, which is exactly when H precedes their serial minimum.
  logic [1:0]       minimum_phase;
  logic [3:0]       minimum_bundle;
  logic [23:0]      minimum_head;
  logic [LINKS-1:0] minimum_member;
  logic             minimum_moved;
  logic             minimum_ahead;
  logic             minimum_defined;
  logic             minimum_ready;
  logic             minimum_step;
  logic [LINKS-1:0] link_ahead;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      logic [23:0] offset;
      offset = latest[link] - minimum_head;
      link_ahead[link] = offset != 24'd0 & ~offset[23];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_phase   <= '0;
      minimum_bundle  <= '0;
      minimum_head    <= '0;
      minimum_member  <= '0;
      minimum_moved   <= 1'b0;
      minimum_ahead   <= 1'b0;
      minimum_defined <= 1'b0;
      minimum_ready   <= 1'b0;
    end else begin
      minimum_phase <= minimum_phase + 2'd1;
      unique case (minimum_phase)
        2'd0: begin
          minimum_head  <= head[minimum_bundle];
          minimum_moved <= head_moved[minimum_bundle] | link_event;
          for (int link = 0; link < LINKS; link++) begin
            minimum_member[link] <= cfg_link_enable[link]
                                  & cfg_link_bundle[link*4 +: 4] == minimum_bundle;
          end
        end
        2'd1: begin
          minimum_ahead   <= &(~minimum_member | (latest_valid & link_ahead));
          minimum_defined <= |minimum_member & &(~minimum_member | latest_valid);
          minimum_moved   <= minimum_moved | head_moved[minimum_bundle] | link_event;
        end
        2'd2: begin
          minimum_ready <= minimum_ahead & minimum_defined & state[minimum_bundle] != UNSYNCHRONIZED;
          minimum_moved <= minimum_moved | head_moved[minimum_bundle] | link_event;
        end
        default: begin
          minimum_bundle <= minimum_bundle + 4'd1;
          minimum_ready  <= 1'b0;
        end
      endcase
    end
  end

  // C4: slot H still empty and H where it was at C1
  assign minimum_step = minimum_phase == 2'd3 & minimum_ready & ~minimum_moved
                      & ~changed_q[minimum_bundle] & ~head_valid_q[minimum_bundle]
                      & state[minimum_bundle] != UNSYNCHRONIZED & ~link_event
                      & ~(advance_valid & advance_bundle == minimum_bundle);

  // ==========================================================================
  // Hunting
  // ==========================================================================

  logic [BUNDLES-1:0] hunt_ready;
  logic               hunt_found;
  logic [3:0]         hunt_bundle;

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      hunt_ready[bundle] = state[bundle] == HUNTING & head_valid_q[bundle] & ~changed_q[bundle]
                         & ~(advance_valid & advance_bundle == 4'(bundle));
    end
    hunt_found  = 1'b0;
    hunt_bundle = 4'd0;
    for (int bundle = BUNDLES - 1; bundle >= 0; bundle--) begin
      if (hunt_ready[bundle]) begin
        hunt_found  = 1'b1;
        hunt_bundle = 4'(bundle);
      end
    end
  end

  // ==========================================================================
  // Window operation of the cycle
  // ==========================================================================

  // One operation per cycle changes a window, by priority: the decision, the
  // minimum rule, hunting, then a flush. Head advances come on top, and the
  // others lose on the bundle that advances.
  logic        op_valid;
  logic [3:0]  op_bundle;
  logic        op_set;
  logic        op_clear;
  logic [5:0]  op_slot;
  logic        op_step;
  logic        op_start;
  logic        op_run;
  logic        op_unsync;
  logic        op_discard;
  logic        op_lost;

  always_comb begin
    op_valid    = 1'b0;
    op_bundle   = 4'd0;
    op_set      = 1'b0;
    op_clear    = 1'b0;
    op_slot     = 6'd0;
    op_step     = 1'b0;
    op_start    = 1'b0;
    op_run      = 1'b0;
    op_unsync   = 1'b0;
    op_discard  = 1'b0;
    op_lost     = 1'b0;
    flush_step  = 1'b0;
    if (outcome == OUTCOME_START | outcome == OUTCOME_STORE) begin
      op_valid  = 1'b1;
      op_bundle = decide_bundle;
      op_set    = 1'b1;
      op_slot   = fragment_sequence[5:0];
      op_start  = outcome == OUTCOME_START;
    end else if (outcome == OUTCOME_LOSS) begin
      op_valid   = 1'b1;
      op_bundle  = decide_bundle;
      op_clear   = decide_head_valid;
      op_slot    = head[decide_bundle][5:0];
      op_step    = 1'b1;
      op_discard = decide_head_valid;
      op_lost    = ~decide_head_valid;
    end else if (outcome == OUTCOME_DROP) begin
      op_valid = 1'b0;
    end else if (minimum_step) begin
      op_valid  = 1'b1;
      op_bundle = minimum_bundle;
      op_step   = 1'b1;
      op_lost   = 1'b1;
    end else if (hunt_found & (head_begin_q[hunt_bundle] | discard_room)) begin
      op_valid  = 1'b1;
      op_bundle = hunt_bundle;
      if (head_begin_q[hunt_bundle]) begin
        op_run = 1'b1;
      end else begin
        op_clear   = 1'b1;
        op_slot    = head[hunt_bundle][5:0];
        op_step    = 1'b1;
        op_discard = 1'b1;
      end
    end else if (flush_active & flush_probed) begin
      flush_step = ~flush_probe_valid | flush_in_pending | discard_room;
      if (flush_probe_valid & ~flush_in_pending & discard_room) begin
        op_valid    = 1'b1;
        op_bundle   = flush_bundle;
        op_clear    = 1'b1;
        op_slot     = flush_index;
        op_discard  = 1'b1;
      end
    end else if (~flush_active & |resync_request) begin
      op_valid  = 1'b1;
      op_bundle = flush_start_bundle;
      op_unsync = 1'b1;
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
        flush_probe_valid <= slot_valid[flush_bundle][flush_index];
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
  logic [3:0] offer_last;
  logic       take;
  logic       pick_found;
  logic [3:0] pick_bundle;

  assign release_valid  = offer_valid & ~changed_q[offer_bundle];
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
      if (complete_q[bundle] & ~changed_q[bundle]) begin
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
      offer_last   <= 4'd15;
    end else if (offer_valid) begin
      if (take | changed_q[offer_bundle]) begin
        offer_valid <= 1'b0;
      end
    end else if (pick_found) begin
      offer_valid  <= 1'b1;
      offer_bundle <= pick_bundle;
      offer_last   <= pick_bundle;
      offer_slot   <= start[pick_bundle];
      offer_count  <= {1'b0, 6'(last_slot_q[pick_bundle] - start[pick_bundle])} + 7'd1;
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
      head_moved[bundle] = (advance_valid & advance_bundle == 4'(bundle))
                         | (op_valid & op_bundle == 4'(bundle) & (op_step | op_start));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        state[bundle]      <= UNSYNCHRONIZED;
        head[bundle]       <= '0;
        start[bundle]      <= '0;
        pending[bundle]    <= '0;
        slot_valid[bundle] <= '0;
        slot_begin[bundle] <= '0;
        slot_end[bundle]   <= '0;
      end
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        logic [6:0] added;
        logic [6:0] removed;
        added   = take & offer_bundle == 4'(bundle) ? offer_count : 7'd0;
        removed = advance_valid & advance_bundle == 4'(bundle) ? advance_count : 7'd0;
        pending[bundle] <= pending[bundle] + added - removed;
        if (take & offer_bundle == 4'(bundle)) begin
          start[bundle] <= start[bundle] + offer_count[5:0];
        end
        if (advance_valid & advance_bundle == 4'(bundle)) begin
          head[bundle]       <= head[bundle] + 24'(advance_count);
          slot_valid[bundle] <= slot_valid[bundle] & ~advance_mask;
        end
        if (op_valid & op_bundle == 4'(bundle)) begin
          if (op_set) begin
            slot_valid[bundle][op_slot] <= 1'b1;
            slot_begin[bundle][op_slot] <= fragment_begin;
            slot_end[bundle][op_slot]   <= fragment_end;
          end
          if (op_clear) begin
            slot_valid[bundle][op_slot] <= 1'b0;
          end
          if (op_start) begin
            state[bundle] <= RUNNING;
            head[bundle]  <= fragment_sequence;
            start[bundle] <= fragment_sequence[5:0];
          end
          if (op_step) begin
            state[bundle] <= HUNTING;
            head[bundle]  <= head[bundle] + 24'd1;
            start[bundle] <= start[bundle] + 6'd1;
          end
          if (op_run) begin
            state[bundle] <= RUNNING;
          end
          if (op_unsync) begin
            state[bundle] <= UNSYNCHRONIZED;
          end
        end
      end
    end
  end

  // chunks held per bundle
  always_comb begin
    held_changed = release_free_valid | (op_set & op_valid);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        held[bundle] <= '0;
      end
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        logic [8:0] added;
        logic [8:0] removed;
        added   = op_valid & op_set & op_bundle == 4'(bundle) ? 9'(fragment_chunks) : 9'd0;
        removed = release_free_valid & release_free_bundle == 4'(bundle) ? 9'(release_free_count) : 9'd0;
        held[bundle] <= held[bundle] + added - removed;
      end
    end
  end

  // latest sequence per link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_valid <= '0;
      for (int link = 0; link < LINKS; link++) begin
        latest[link] <= '0;
      end
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (fragment_ready & fragment_link == 6'(link)) begin
          latest[link]       <= fragment_sequence;
          latest_valid[link] <= 1'b1;
        end
        if (cfg_link_added[link] | cfg_link_removed[link]) begin
          latest_valid[link] <= 1'b0;
        end
      end
    end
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
  logic [31:0] ram_rdata [2];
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

  sram_512x32 u_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ram_request[0]),
    .write   (ram_write[0]),
    .addr    (ram_addr[0]),
    .wdata   (record_data),
    .rdata   (ram_rdata[0])
  );

  sram_512x32 u_ram1 (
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
