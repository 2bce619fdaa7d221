// ============================================================================
// tx_balancer.sv : link choice and trim for transmit fragments
// ============================================================================

module tx_balancer #(
  parameter int LINKS = 64
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LINKS-1:0]   cfg_link_enable,
  input  logic [LINKS*4-1:0] cfg_link_bundle,
  input  logic [111:0]       cfg_bundle_links,

  input  logic               share_valid,
  output logic               share_ready,
  input  logic [5:0]         share_record,
  input  logic [3:0]         share_bundle,
  input  logic [10:0]        share_start,
  input  logic [13:0]        share_length,
  input  logic [9:3]         share_bytes,

  input  logic [LINKS-1:0]   queue_full,
  output logic               enqueue_valid,
  output logic [5:0]         enqueue_link,
  output logic [31:0]        enqueue_descriptor,

  output logic               header_write_valid,
  input  logic               header_write_ready,
  output logic [7:0]         header_write_slot,
  output logic [63:0]        header_write_data,

  output logic               fragment_add_valid,
  output logic [5:0]         fragment_add_record,
  output logic               cut_done_valid,
  output logic [5:0]         cut_done_record,

  input  logic               fragment_done_valid,
  input  logic [5:0]         fragment_done_link,
  input  logic [3:0]         fragment_done_bundle,
  input  logic [9:0]         fragment_done_bytes,
  input  logic [7:0]         fragment_done_slot,

  output logic               ev_nolink_valid,
  output logic [3:0]         ev_nolink_bundle
);

  localparam int BUNDLES = 16;
  localparam int SLOTS = 256;
  localparam int GROUPS = 8;

  // candidate: {ineligible, backlog[13:0], wrapped, link[5:0]}
  localparam int KEY_BITS = 16;
  localparam int CANDIDATE_BITS = KEY_BITS + 6;

  // --------------------------------------------------------------------------
  // Reciprocal table, ceil(2**16 / n) for n = 1 to 64
  // --------------------------------------------------------------------------

  function automatic logic [64*17-1:0] reciprocal_table();
    logic [64*17-1:0] table_bits;
    for (int n = 1; n <= 64; n++) begin
      table_bits[17*(n-1) +: 17] = 17'((65536 + n - 1) / n);
    end
    return table_bits;
  endfunction

  localparam logic [64*17-1:0] RECIPROCAL = reciprocal_table();

  function automatic logic [CANDIDATE_BITS-1:0] lower(
    input logic [CANDIDATE_BITS-1:0] left,
    input logic [CANDIDATE_BITS-1:0] right
  );
    // equal keys keep the left entry, the lower link number
    if (right[CANDIDATE_BITS-1:6] < left[CANDIDATE_BITS-1:6]) begin
      lower = right;
    end else begin
      lower = left;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Decision phases
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    CHOOSE,
    SELECT,
    TRIM,
    UPDATE
  } phase_t;

  phase_t phase;

  // packet being cut
  logic [5:0]  packet_record;
  logic [3:0]  packet_bundle;
  logic [10:0] packet_word;
  logic [13:0] packet_remaining;
  logic [6:0]  packet_share_words;
  logic        packet_first;
  logic [5:0]  previous_link;

  // link, bundle and slot state
  logic [13:0] backlog [LINKS];
  logic [13:0] bundle_sum [BUNDLES];
  logic [23:0] sequence_number [BUNDLES];
  logic [5:0]  bundle_previous [BUNDLES];
  logic [SLOTS-1:0] slot_free;

  // drain from the fragmenter, registered at the input
  logic        drain_valid;
  logic [5:0]  drain_link;
  logic [3:0]  drain_bundle;
  logic [9:0]  drain_bytes;
  logic [7:0]  drain_slot;

  // fragment formed in the third cycle
  logic [5:0]  fragment_link;
  logic [23:0] fragment_sequence;
  logic [9:0]  fragment_length;
  logic        fragment_last;
  logic [7:0]  fragment_slot;

  logic [6:0]  bundle_links;
  logic        load_packet;

  assign bundle_links = cfg_bundle_links[7*packet_bundle +: 7];
  assign share_ready = (phase == IDLE) | ((phase == UPDATE) & fragment_last);
  assign load_packet = share_valid & share_ready;

  // --------------------------------------------------------------------------
  // Cycle 1: eligibility, keys, first three tree levels
  // --------------------------------------------------------------------------

  logic [63:0]               eligible;
  logic [CANDIDATE_BITS-1:0] leaf [64];
  logic [CANDIDATE_BITS-1:0] level1 [32];
  logic [CANDIDATE_BITS-1:0] level2 [16];
  logic [CANDIDATE_BITS-1:0] level3 [GROUPS];
  logic                      any_eligible;
  logic                      any_slot;
  logic                      start;
  logic                      no_link;

  // The rotated index (l - p - 1) mod 64 orders the links after the previous
  // winner first. With ties resolved to the lower link number in the tree,
  // one bit (link at or below p) carries the same order.
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      if (l < LINKS) begin
        eligible[l] = cfg_link_enable[l] & (cfg_link_bundle[4*l +: 4] == packet_bundle) & ~queue_full[l];
        leaf[l] = {~eligible[l], backlog[l], (6'(l) <= previous_link), 6'(l)};
      end else begin
        eligible[l] = 1'b0;
        leaf[l] = {1'b1, 14'h3fff, 1'b1, 6'(l)};
      end
    end
    for (int n = 0; n < 32; n++) begin
      level1[n] = lower(leaf[2*n], leaf[2*n+1]);
    end
    for (int n = 0; n < 16; n++) begin
      level2[n] = lower(level1[2*n], level1[2*n+1]);
    end
    for (int n = 0; n < GROUPS; n++) begin
      level3[n] = lower(level2[2*n], level2[2*n+1]);
    end
  end

  assign any_eligible = |eligible;
  assign any_slot = |slot_free;
  assign no_link = (phase == CHOOSE) & (bundle_links == 7'd0);
  assign start = (phase == CHOOSE) & ~no_link & any_eligible & any_slot & header_write_ready;

  logic [CANDIDATE_BITS-1:0] group_winner [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < GROUPS; n++) begin
        group_winner[n] <= '0;
      end
    end else begin
      for (int n = 0; n < GROUPS; n++) begin
        group_winner[n] <= level3[n];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 2: last three tree levels
  // --------------------------------------------------------------------------

  logic [CANDIDATE_BITS-1:0] level4 [4];
  logic [CANDIDATE_BITS-1:0] level5 [2];
  logic [CANDIDATE_BITS-1:0] level6;
  logic [5:0]                winner_link;
  logic [13:0]               winner_backlog;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      level4[n] = lower(group_winner[2*n], group_winner[2*n+1]);
    end
    for (int n = 0; n < 2; n++) begin
      level5[n] = lower(level4[2*n], level4[2*n+1]);
    end
    level6 = lower(level5[0], level5[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_link <= '0;
      winner_backlog <= '0;
    end else if (phase == SELECT) begin
      winner_link <= level6[5:0];
      winner_backlog <= level6[20:7];
    end
  end

  // --------------------------------------------------------------------------
  // Bundle mean, two stages
  // --------------------------------------------------------------------------

  // Both stages run every cycle, so the mean seen in cycle 3 is that of the
  // sum and link count sampled in cycle 1.
  logic [13:0] mean_sum;
  logic [16:0] mean_reciprocal;
  logic [30:0] mean_product;
  logic [13:0] mean;

  assign mean_product = mean_sum * mean_reciprocal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_sum <= '0;
      mean_reciprocal <= '0;
      mean <= '0;
    end else begin
      mean_sum <= bundle_sum[packet_bundle];
      if (bundle_links == 7'd0 || bundle_links > 7'd64) begin
        mean_reciprocal <= '0;
      end else begin
        mean_reciprocal <= RECIPROCAL[17*(bundle_links-7'd1) +: 17];
      end
      mean <= mean_product[29:16];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: trim, length, header word and descriptor
  // --------------------------------------------------------------------------

  // The three outcomes (no trim, trim, floor of 64 bytes) are formed side by
  // side and picked by the sign of the excess and of the excess past the
  // share less 64, to keep the trim off the end of the compare chain.
  logic [14:0] excess;
  logic [15:0] excess_past_floor;
  logic        no_trim;
  logic        at_floor;
  logic [6:0]  trimmed_words;
  logic        last_untrimmed;
  logic        last_trimmed;
  logic        last_at_floor;
  logic [6:0]  length_words;
  logic        last;
  logic [9:0]  length;

  assign excess = {1'b0, winner_backlog} - {1'b0, mean};
  assign excess_past_floor = {2'b00, winner_backlog} - {2'b00, mean} - {6'd0, packet_share_words - 7'd8, 3'b000};
  assign no_trim = excess[14];
  assign at_floor = ~excess_past_floor[15];
  assign trimmed_words = packet_share_words - excess[9:3];
  assign last_untrimmed = packet_remaining <= {4'd0, packet_share_words, 3'b000};
  assign last_at_floor = packet_remaining <= 14'd64;
  assign last_trimmed = packet_remaining <= {4'd0, trimmed_words, 3'b000};

  always_comb begin
    if (no_trim) begin
      length_words = packet_share_words;
      last = last_untrimmed;
    end else if (at_floor) begin
      length_words = 7'd8;
      last = last_at_floor;
    end else begin
      length_words = trimmed_words;
      last = last_trimmed;
    end
  end

  assign length = last ? packet_remaining[9:0] : {length_words, 3'b000};

  // lowest free header slot, in two levels of sixteen
  logic [15:0] group_has_slot;
  logic [3:0]  slot_group;
  logic [15:0] group_slots;
  logic [3:0]  slot_index;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_has_slot[g] = |slot_free[16*g +: 16];
    end
    slot_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_has_slot[g]) begin
        slot_group = 4'(g);
      end
    end
    group_slots = slot_free[16*slot_group +: 16];
    slot_index = '0;
    for (int s = 15; s >= 0; s--) begin
      if (group_slots[s]) begin
        slot_index = 4'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_link <= '0;
      fragment_sequence <= '0;
      fragment_length <= '0;
      fragment_last <= 1'b0;
      fragment_slot <= '0;
      header_write_data <= '0;
    end else if (phase == TRIM) begin
      fragment_link <= winner_link;
      fragment_sequence <= sequence_number[packet_bundle];
      fragment_length <= length;
      fragment_last <= last;
      fragment_slot <= {slot_group, slot_index};
      header_write_data <= {22'd0, packet_bundle, packet_record, packet_first, last, 6'd0,
                            sequence_number[packet_bundle]};
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 4: outputs
  // --------------------------------------------------------------------------

  logic update;

  assign update = phase == UPDATE;
  assign enqueue_valid = update;
  assign enqueue_link = fragment_link;
  assign enqueue_descriptor = {3'd0, fragment_length, packet_word, fragment_slot};
  assign header_write_valid = update;
  assign header_write_slot = fragment_slot;
  assign fragment_add_valid = update;
  assign fragment_add_record = packet_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_done_valid <= 1'b0;
      cut_done_record <= '0;
      ev_nolink_valid <= 1'b0;
      ev_nolink_bundle <= '0;
    end else begin
      cut_done_valid <= ((phase == TRIM) & last) | no_link;
      cut_done_record <= packet_record;
      ev_nolink_valid <= no_link;
      ev_nolink_bundle <= packet_bundle;
    end
  end

  // --------------------------------------------------------------------------
  // Backlog and sum update, merged with the drain
  // --------------------------------------------------------------------------

  logic        drain_on_winner;
  logic        drain_on_bundle;
  logic [13:0] backlog_enqueue;
  logic [13:0] backlog_drain;
  logic [13:0] sum_enqueue;
  logic [13:0] sum_drain;

  assign drain_on_winner = drain_valid & update & (drain_link == fragment_link);
  assign drain_on_bundle = drain_valid & update & (drain_bundle == packet_bundle);
  assign backlog_enqueue = backlog[fragment_link] + 14'(fragment_length)
                           - (drain_on_winner ? 14'(drain_bytes) : 14'd0);
  assign backlog_drain = backlog[drain_link] - 14'(drain_bytes);
  assign sum_enqueue = bundle_sum[packet_bundle] + 14'(fragment_length)
                       - (drain_on_bundle ? 14'(drain_bytes) : 14'd0);
  assign sum_drain = bundle_sum[drain_bundle] - 14'(drain_bytes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LINKS; l++) begin
        backlog[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        if (update && fragment_link == 6'(l)) begin
          backlog[l] <= backlog_enqueue;
        end else if (drain_valid && drain_link == 6'(l)) begin
          backlog[l] <= backlog_drain;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUNDLES; b++) begin
        bundle_sum[b] <= '0;
        sequence_number[b] <= '0;
        bundle_previous[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BUNDLES; b++) begin
        if (update && packet_bundle == 4'(b)) begin
          bundle_sum[b] <= sum_enqueue;
          sequence_number[b] <= fragment_sequence + 24'd1;
          bundle_previous[b] <= fragment_link;
        end else if (drain_valid && drain_bundle == 4'(b)) begin
          bundle_sum[b] <= sum_drain;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header slots
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (update && fragment_slot == 8'(s)) begin
          slot_free[s] <= 1'b0;
        end else if (drain_valid && drain_slot == 8'(s)) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_link <= '0;
      drain_bundle <= '0;
      drain_bytes <= '0;
      drain_slot <= '0;
    end else begin
      drain_valid <= fragment_done_valid;
      drain_link <= fragment_done_link;
      drain_bundle <= fragment_done_bundle;
      drain_bytes <= fragment_done_bytes;
      drain_slot <= fragment_done_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Packet state and phase
  // --------------------------------------------------------------------------

  logic [11:0] word_sum;
  logic [10:0] word_next;

  // payload words wrap from 2047 back to 256
  assign word_sum = {1'b0, packet_word} + {5'd0, fragment_length[9:3]};
  assign word_next = word_sum[11] ? (word_sum[10:0] + 11'd256) : word_sum[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      packet_record <= '0;
      packet_bundle <= '0;
      packet_word <= '0;
      packet_remaining <= '0;
      packet_share_words <= '0;
      packet_first <= 1'b0;
      previous_link <= '0;
    end else if (load_packet) begin
      phase <= CHOOSE;
      packet_record <= share_record;
      packet_bundle <= share_bundle;
      packet_word <= share_start;
      packet_remaining <= share_length;
      packet_share_words <= share_bytes[9:3];
      packet_first <= 1'b1;
      if (update && share_bundle == packet_bundle) begin
        previous_link <= fragment_link;
      end else begin
        previous_link <= bundle_previous[share_bundle];
      end
    end else begin
      case (phase)
        CHOOSE: begin
          if (no_link) begin
            phase <= IDLE;
          end else if (start) begin
            phase <= SELECT;
          end
        end
        SELECT: begin
          phase <= TRIM;
        end
        TRIM: begin
          phase <= UPDATE;
        end
        UPDATE: begin
          phase <= fragment_last ? IDLE : CHOOSE;
          packet_word <= word_next;
          packet_remaining <= packet_remaining - 14'(fragment_length);
          packet_first <= 1'b0;
          previous_link <= fragment_link;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  header_accepted : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    header_write_valid |-> header_write_ready);

  slot_was_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update |-> slot_free[fragment_slot]);

  slot_was_taken : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_valid |-> !slot_free[drain_slot]);

  queue_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update |-> !queue_full[fragment_link]);

  backlog_covers_drain : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_valid && !drain_on_winner |-> backlog[drain_link] >= 14'(drain_bytes));

  sum_covers_drain : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_valid && !drain_on_bundle |-> bundle_sum[drain_bundle] >= 14'(drain_bytes));

  whole_words : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update && !fragment_last |-> fragment_length[2:0] == 3'd0 && fragment_length >= 10'd64);

endmodule
