// ============================================================================
// rx_reassembler.sv : packet release, MRRU check and byte realigner
// ============================================================================

module rx_reassembler (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [16*14-1:0] cfg_mrru,

  // complete head packets
  input  logic          release_valid,
  output logic          release_ready,
  input  logic [3:0]    release_bundle,
  input  logic [5:0]    release_slot,
  input  logic [6:0]    release_count,
  output logic          advance_valid,
  output logic [3:0]    advance_bundle,
  output logic [6:0]    advance_count,

  // slot records
  output logic          slot_read_valid,
  input  logic          slot_read_ready,
  output logic [3:0]    slot_read_bundle,
  output logic [5:0]    slot_read_index,
  input  logic          slot_data_valid,
  input  logic [26:0]   slot_data,

  // stored fragments to discard
  input  logic          discard_valid,
  output logic          discard_ready,
  input  logic [3:0]    discard_bundle,
  input  logic [5:0]    discard_slot,
  output logic          free_pending,

  // receive buffer
  output logic          read_valid,
  output logic [10:0]   read_addr,
  input  logic          read_data_valid,
  input  logic [63:0]   read_data,
  output logic          chunk_next_valid,
  output logic [7:0]    chunk_next_from,
  input  logic [7:0]    chunk_next_id,
  output logic          release_free_valid,
  output logic [7:0]    release_free_first,
  output logic [7:0]    release_free_last,
  output logic [5:0]    release_free_count,
  output logic [3:0]    release_free_bundle,

  // traffic manager
  output logic [63:0]   tm_rx_tdata,
  output logic [7:0]    tm_rx_tkeep,
  output logic          tm_rx_tlast,
  output logic [3:0]    tm_rx_tuser,
  output logic          tm_rx_tvalid,
  input  logic          tm_rx_tready,

  output logic          ev_packet_valid,
  output logic [3:0]    ev_packet_bundle,
  output logic          ev_drop_mrru_valid,
  output logic [3:0]    ev_drop_mrru_bundle,
  output logic          ev_discard_valid,
  output logic [3:0]    ev_discard_bundle
);

  localparam int OUTPUT_DEPTH = 16;

  // slot record fields
  function automatic logic [10:0] record_length(input logic [26:0] record);
    return record[26:16];
  endfunction

  function automatic logic [5:0] record_chunks(input logic [26:0] record);
    return 6'((12'(record[26:16]) + 12'd63) >> 6);
  endfunction

  // ==========================================================================
  // Slot record reads
  // ==========================================================================

  typedef enum logic [1:0] {
    TAG_PLAN,
    TAG_FETCH,
    TAG_DISCARD
  } tag_t;

  logic  request_valid;
  tag_t  request_tag;
  logic  request_accept;
  logic  request_load;
  logic  plan_want;
  logic  fetch_want;
  logic  discard_want;
  logic  plan_grant;
  logic  fetch_grant;
  logic  discard_grant;
  logic [3:0] plan_read_bundle;
  logic [5:0] plan_read_index;
  logic [3:0] fetch_read_bundle;
  logic [5:0] fetch_read_index;
  tag_t  response_tag_1;
  tag_t  response_tag_2;
  tag_t  response_tag_3;

  assign request_accept = request_valid & slot_read_ready;
  assign request_load   = ~request_valid | request_accept;
  assign fetch_grant    = request_load & fetch_want;
  assign discard_grant  = request_load & discard_want & ~fetch_want;
  assign plan_grant     = request_load & plan_want & ~fetch_want & ~discard_want;
  assign slot_read_valid = request_valid;
  assign discard_ready   = request_accept & request_tag == TAG_DISCARD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid    <= 1'b0;
      request_tag      <= TAG_PLAN;
      slot_read_bundle <= '0;
      slot_read_index  <= '0;
    end else if (request_load) begin
      request_valid <= fetch_want | discard_want | plan_want;
      if (fetch_want) begin
        request_tag      <= TAG_FETCH;
        slot_read_bundle <= fetch_read_bundle;
        slot_read_index  <= fetch_read_index;
      end else if (discard_want) begin
        request_tag      <= TAG_DISCARD;
        slot_read_bundle <= discard_bundle;
        slot_read_index  <= discard_slot;
      end else begin
        request_tag      <= TAG_PLAN;
        slot_read_bundle <= plan_read_bundle;
        slot_read_index  <= plan_read_index;
      end
    end
  end

  // the record arrives three edges after the request is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_tag_1   <= TAG_PLAN;
      response_tag_2   <= TAG_PLAN;
      response_tag_3   <= TAG_PLAN;
    end else begin
      response_tag_1   <= request_tag;
      response_tag_2   <= response_tag_1;
      response_tag_3   <= response_tag_2;
    end
  end

  // ==========================================================================
  // Planning: length sum and MRRU check
  // ==========================================================================

  logic        plan_active;
  logic [3:0]  plan_bundle;
  logic [5:0]  plan_slot;
  logic [6:0]  plan_count;
  logic [6:0]  plan_issued;
  logic [6:0]  plan_received;
  logic [16:0] plan_bytes;
  logic [14:0] plan_words;
  logic [6:0]  plan_single;
  logic        plan_done;
  logic        plan_push;
  logic [14:0] plan_beats;
  logic [15:0] plan_margin;
  logic [4:0]  plan_threshold;
  logic [13:0] plan_mrru;
  logic        plan_response;
  logic [10:0] response_length;

  assign release_ready    = ~plan_active;
  assign plan_want        = plan_active & plan_issued != plan_count;
  assign plan_read_bundle = plan_bundle;
  assign plan_read_index  = plan_slot + plan_issued[5:0];
  assign plan_response    = slot_data_valid & response_tag_3 == TAG_PLAN;
  assign response_length  = record_length(slot_data);
  assign plan_done        = plan_active & plan_received == plan_count;
  assign plan_mrru        = cfg_mrru[plan_bundle*14 +: 14];

  // The output starts a packet once the beats its reads fall behind by, plus
  // two, are waiting. Reads fall behind on each fragment whose last word is
  // part full, and on each one-word fragment, whose record fetch is the pace.
  assign plan_beats  = 15'((plan_bytes + 17'd7) >> 3);
  assign plan_margin = 16'(plan_words) + 16'(plan_single) - 16'(plan_beats) + 16'd2;

  // The threshold stays below the queue depth. With a full queue less one
  // beat, the reads stop at a packet's last word, which holds back two beats,
  // and a threshold of the full depth would then never be reached.
  localparam int THRESHOLD_MAX = OUTPUT_DEPTH - 1;

  always_comb begin
    logic [15:0] threshold;
    threshold = plan_margin < 16'(plan_beats) ? plan_margin : 16'(plan_beats);
    plan_threshold = threshold > 16'(THRESHOLD_MAX) ? 5'(THRESHOLD_MAX) : 5'(threshold);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_active   <= 1'b0;
      plan_bundle   <= '0;
      plan_slot     <= '0;
      plan_count    <= '0;
      plan_issued   <= '0;
      plan_received <= '0;
      plan_bytes    <= '0;
      plan_words    <= '0;
      plan_single   <= '0;
    end else if (release_valid & release_ready) begin
      plan_active   <= 1'b1;
      plan_bundle   <= release_bundle;
      plan_slot     <= release_slot;
      plan_count    <= release_count;
      plan_issued   <= '0;
      plan_received <= '0;
      plan_bytes    <= '0;
      plan_words    <= '0;
      plan_single   <= '0;
    end else begin
      if (plan_grant) begin
        plan_issued <= plan_issued + 7'd1;
      end
      if (plan_response) begin
        plan_received <= plan_received + 7'd1;
        plan_bytes    <= plan_bytes + 17'(response_length);
        plan_words    <= plan_words + 15'(12'((12'(response_length) + 12'd7) >> 3));
        plan_single   <= plan_single + 7'(response_length <= 11'd8);
      end
      if (plan_push) begin
        plan_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Jobs
  // ==========================================================================

  logic [3:0] job_bundle [2];
  logic [5:0] job_slot [2];
  logic [6:0] job_count [2];
  logic       job_discard [2];
  logic [4:0] job_threshold [2];
  logic [1:0] job_entries;
  logic       job_read;
  logic       job_write;
  logic       job_pop;

  assign plan_push = plan_done & job_entries != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_entries <= '0;
      job_read    <= 1'b0;
      job_write   <= 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        job_bundle[entry]    <= '0;
        job_slot[entry]      <= '0;
        job_count[entry]     <= '0;
        job_discard[entry]   <= 1'b0;
        job_threshold[entry] <= '0;
      end
    end else begin
      job_entries <= job_entries + 2'(plan_push) - 2'(job_pop);
      job_read    <= job_read ^ job_pop;
      job_write   <= job_write ^ plan_push;
      if (plan_push) begin
        job_bundle[job_write]    <= plan_bundle;
        job_slot[job_write]      <= plan_slot;
        job_count[job_write]     <= plan_count;
        job_discard[job_write]   <= 17'(plan_mrru) < plan_bytes;
        job_threshold[job_write] <= plan_threshold;
      end
    end
  end

  // ==========================================================================
  // Record fetch
  // ==========================================================================

  // Records of the fragments to send are fetched again in order, running
  // ahead of the streamer across packets. Each entry is allocated when its
  // read is requested and filled when the record comes back.
  localparam int RECORDS = 4;

  logic [6:0]  fetch_index;
  logic [7:0]  queue_first [RECORDS];
  logic [7:0]  queue_last [RECORDS];
  logic [10:0] queue_length [RECORDS];
  logic [3:0]  queue_bundle [RECORDS];
  logic        queue_begin [RECORDS];
  logic        queue_final [RECORDS];
  logic        queue_discard [RECORDS];
  logic [6:0]  queue_count [RECORDS];
  logic [4:0]  queue_threshold [RECORDS];
  logic [1:0]  queue_alloc;
  logic [1:0]  queue_fill;
  logic [1:0]  queue_read;
  logic [2:0]  queue_allocated;
  logic [2:0]  queue_filled;
  logic        fetch_response;
  logic        record_pop;

  assign fetch_want        = job_entries != 2'd0 & queue_allocated != 3'(RECORDS);
  assign fetch_read_bundle = job_bundle[job_read];
  assign fetch_read_index  = job_slot[job_read] + fetch_index[5:0];
  assign job_pop           = fetch_grant & fetch_index + 7'd1 == job_count[job_read];
  assign fetch_response    = slot_data_valid & response_tag_3 == TAG_FETCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index     <= '0;
      queue_alloc     <= '0;
      queue_fill      <= '0;
      queue_read      <= '0;
      queue_allocated <= '0;
      queue_filled    <= '0;
    end else begin
      if (fetch_grant) begin
        fetch_index <= job_pop ? 7'd0 : fetch_index + 7'd1;
      end
      queue_alloc     <= queue_alloc + 2'(fetch_grant);
      queue_fill      <= queue_fill + 2'(fetch_response);
      queue_read      <= queue_read + 2'(record_pop);
      queue_allocated <= queue_allocated + 3'(fetch_grant) - 3'(record_pop);
      queue_filled    <= queue_filled + 3'(fetch_response) - 3'(record_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < RECORDS; entry++) begin
        queue_first[entry]     <= '0;
        queue_last[entry]      <= '0;
        queue_length[entry]    <= '0;
        queue_bundle[entry]    <= '0;
        queue_begin[entry]     <= 1'b0;
        queue_final[entry]     <= 1'b0;
        queue_discard[entry]   <= 1'b0;
        queue_count[entry]     <= '0;
        queue_threshold[entry] <= '0;
      end
    end else begin
      if (fetch_grant) begin
        queue_bundle[queue_alloc]    <= job_bundle[job_read];
        queue_begin[queue_alloc]     <= fetch_index == 7'd0;
        queue_final[queue_alloc]     <= job_pop;
        queue_discard[queue_alloc]   <= job_discard[job_read];
        queue_count[queue_alloc]     <= job_count[job_read];
        queue_threshold[queue_alloc] <= job_threshold[job_read];
      end
      if (fetch_response) begin
        queue_first[queue_fill]  <= slot_data[7:0];
        queue_last[queue_fill]   <= slot_data[15:8];
        queue_length[queue_fill] <= record_length(slot_data);
      end
    end
  end

  // ==========================================================================
  // Streamer
  // ==========================================================================

  logic        record_ready;
  logic [7:0]  current_chunk;
  logic [8:0]  word_index;
  logic [8:0]  word_total;
  logic        word_last;
  logic        stream_gap;
  logic        stream_free;
  logic        stream_issue;
  logic        stream_discard;
  logic [4:0]  reserved;
  logic [4:0]  output_count;
  logic [1:0]  issue_reserve;
  logic        credit;
  logic [3:0]  tail_bytes;

  assign record_ready   = queue_filled != 3'd0;
  assign word_total     = 9'((12'(queue_length[queue_read]) + 12'd7) >> 3);
  assign word_last      = word_index + 9'd1 == word_total;
  assign tail_bytes     = queue_length[queue_read][2:0] == 3'd0 ? 4'd8 : {1'b0, queue_length[queue_read][2:0]};
  assign issue_reserve  = (word_last & queue_final[queue_read]) ? 2'd2 : 2'd1;
  assign credit         = 5'(output_count) + reserved + 5'(issue_reserve) <= 5'(OUTPUT_DEPTH);

  // A discard record returns its whole chain. A record to send issues one read
  // per cycle, and a gap follows each packet for the realigner's last beat.
  assign stream_discard = record_ready & queue_discard[queue_read];
  assign stream_issue   = record_ready & ~queue_discard[queue_read] & ~stream_gap & credit;
  assign stream_free    = stream_discard
                        | (stream_issue & (word_last | word_index[2:0] == 3'd7));
  assign record_pop     = stream_discard | (stream_issue & word_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index    <= '0;
      current_chunk <= '0;
      stream_gap    <= 1'b0;
    end else begin
      stream_gap <= stream_issue & word_last & queue_final[queue_read];
      if (stream_issue) begin
        word_index <= word_last ? 9'd0 : word_index + 9'd1;
        if (word_index[2:0] == 3'd7) begin
          current_chunk <= chunk_next_id;
        end else if (word_index == 9'd0) begin
          current_chunk <= queue_first[queue_read];
        end
      end
    end
  end

  // The first chunk comes from the record, later ones from the link lookup
  // made at the first word of the chunk before.
  logic [7:0] issue_chunk;

  assign issue_chunk      = word_index == 9'd0 ? queue_first[queue_read] : current_chunk;
  assign chunk_next_valid = stream_issue & word_index[2:0] == 3'd0;
  assign chunk_next_from  = issue_chunk;

  // read request and its companion fields
  logic        side_valid [4];
  logic [3:0]  side_bytes [4];
  logic        side_begin [4];
  logic        side_final [4];
  logic [3:0]  side_bundle [4];
  logic [4:0]  side_threshold [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr  <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        side_valid[stage]     <= 1'b0;
        side_bytes[stage]     <= '0;
        side_begin[stage]     <= 1'b0;
        side_final[stage]     <= 1'b0;
        side_bundle[stage]    <= '0;
        side_threshold[stage] <= '0;
      end
    end else begin
      read_valid <= stream_issue;
      if (stream_issue) begin
        read_addr <= {issue_chunk, word_index[2:0]};
      end
      side_valid[0]     <= stream_issue;
      side_bytes[0]     <= word_last ? tail_bytes : 4'd8;
      side_begin[0]     <= word_index == 9'd0 & queue_begin[queue_read];
      side_final[0]     <= word_last & queue_final[queue_read];
      side_bundle[0]    <= queue_bundle[queue_read];
      side_threshold[0] <= queue_threshold[queue_read];
      for (int stage = 1; stage < 4; stage++) begin
        side_valid[stage]     <= side_valid[stage-1];
        side_bytes[stage]     <= side_bytes[stage-1];
        side_begin[stage]     <= side_begin[stage-1];
        side_final[stage]     <= side_final[stage-1];
        side_bundle[stage]    <= side_bundle[stage-1];
        side_threshold[stage] <= side_threshold[stage-1];
      end
    end
  end

  // chunk returns and head advance
  logic       discard_free_want;
  logic [7:0] discard_free_first;
  logic [7:0] discard_free_last;
  logic [5:0] discard_free_count;
  logic [3:0] discard_free_bundle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_free_valid  <= 1'b0;
      release_free_first  <= '0;
      release_free_last   <= '0;
      release_free_count  <= '0;
      release_free_bundle <= '0;
      advance_valid       <= 1'b0;
      advance_bundle      <= '0;
      advance_count       <= '0;
      ev_drop_mrru_valid  <= 1'b0;
      ev_drop_mrru_bundle <= '0;
    end else begin
      release_free_valid <= stream_free | discard_free_want;
      if (stream_discard) begin
        release_free_first  <= queue_first[queue_read];
        release_free_last   <= queue_last[queue_read];
        release_free_count  <= 6'((12'(queue_length[queue_read]) + 12'd63) >> 6);
        release_free_bundle <= queue_bundle[queue_read];
      end else if (stream_free) begin
        release_free_first  <= issue_chunk;
        release_free_last   <= issue_chunk;
        release_free_count  <= 6'd1;
        release_free_bundle <= queue_bundle[queue_read];
      end else begin
        release_free_first  <= discard_free_first;
        release_free_last   <= discard_free_last;
        release_free_count  <= discard_free_count;
        release_free_bundle <= discard_free_bundle;
      end
      advance_valid       <= record_pop & queue_final[queue_read];
      advance_bundle      <= queue_bundle[queue_read];
      advance_count       <= queue_count[queue_read];
      ev_drop_mrru_valid  <= stream_discard & queue_final[queue_read];
      ev_drop_mrru_bundle <= queue_bundle[queue_read];
    end
  end

  // ==========================================================================
  // Discards
  // ==========================================================================

  typedef enum logic [1:0] {
    DISCARD_IDLE,
    DISCARD_ASK,
    DISCARD_WAIT,
    DISCARD_FREE
  } discard_state_t;

  discard_state_t discard_state;
  logic           discard_response;

  assign discard_want      = discard_state == DISCARD_IDLE & discard_valid;
  assign discard_response  = slot_data_valid & response_tag_3 == TAG_DISCARD;
  assign discard_free_want = discard_state == DISCARD_FREE & ~stream_free;
  assign free_pending      = discard_state != DISCARD_IDLE | ev_discard_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_state       <= DISCARD_IDLE;
      discard_free_first  <= '0;
      discard_free_last   <= '0;
      discard_free_count  <= '0;
      discard_free_bundle <= '0;
      ev_discard_valid    <= 1'b0;
      ev_discard_bundle   <= '0;
    end else begin
      ev_discard_valid <= discard_free_want;
      ev_discard_bundle <= discard_free_bundle;
      unique case (discard_state)
        DISCARD_IDLE: begin
          if (discard_grant) begin
            discard_state       <= DISCARD_ASK;
            discard_free_bundle <= discard_bundle;
          end
        end
        DISCARD_ASK: begin
          if (discard_ready) begin
            discard_state <= DISCARD_WAIT;
          end
        end
        DISCARD_WAIT: begin
          if (discard_response) begin
            discard_state      <= DISCARD_FREE;
            discard_free_first <= slot_data[7:0];
            discard_free_last  <= slot_data[15:8];
            discard_free_count <= record_chunks(slot_data);
          end
        end
        default: begin
          if (discard_free_want) begin
            discard_state <= DISCARD_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Byte realigner
  // ==========================================================================

  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic        word_begin;
  logic        word_final;
  logic [3:0]  word_bundle;
  logic [4:0]  word_threshold;
  logic [55:0] residue;
  logic [2:0]  residue_bytes;
  logic        flush_due;
  logic [3:0]  flush_bundle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid     <= 1'b0;
      word_data      <= '0;
      word_bytes     <= '0;
      word_begin     <= 1'b0;
      word_final     <= 1'b0;
      word_bundle    <= '0;
      word_threshold <= '0;
    end else begin
      word_valid     <= read_data_valid;
      word_data      <= read_data;
      word_bytes     <= side_bytes[3];
      word_begin     <= side_begin[3];
      word_final     <= side_final[3];
      word_bundle    <= side_bundle[3];
      word_threshold <= side_threshold[3];
    end
  end

  // new bytes go above the residue, with the unused lanes of a part word cleared
  logic [63:0]  word_masked;
  logic [119:0] joined;
  logic [4:0]   joined_bytes;
  logic         beat_write;
  logic [63:0]  beat_data;
  logic [7:0]   beat_keep;
  logic         beat_last;
  logic         beat_begin;
  logic [3:0]   beat_bundle;
  logic [4:0]   beat_threshold;

  assign word_masked  = word_data & (word_bytes[3] ? ~64'd0 : ~(~64'd0 << {word_bytes[2:0], 3'b000}));
  assign joined       = {56'd0, word_masked} << {residue_bytes, 3'b000} | {64'd0, residue};
  assign joined_bytes = 5'(residue_bytes) + 5'(word_bytes);

  always_comb begin
    beat_write     = 1'b0;
    beat_data      = joined[63:0];
    beat_keep      = 8'hFF;
    beat_last      = 1'b0;
    beat_begin     = 1'b0;
    beat_bundle    = word_bundle;
    beat_threshold = word_threshold;
    if (flush_due) begin
      beat_write  = 1'b1;
      beat_data   = {8'd0, residue};
      beat_keep   = 8'((9'd1 << residue_bytes) - 9'd1);
      beat_last   = 1'b1;
      beat_bundle = flush_bundle;
    end else if (word_valid) begin
      beat_begin = word_begin;
      if (joined_bytes >= 5'd8) begin
        beat_write = 1'b1;
        beat_last  = word_final & joined_bytes == 5'd8;
      end else if (word_final) begin
        beat_write = 1'b1;
        beat_keep  = 8'((9'd1 << joined_bytes) - 9'd1);
        beat_last  = 1'b1;
      end
    end
  end

  // A beat-begin marker travels with the first word of a packet, which always
  // yields a beat of its own when the packet has more than one, so it is kept
  // until the first beat is written.
  logic begin_held;
  logic [4:0] begin_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue         <= '0;
      residue_bytes   <= '0;
      flush_due       <= 1'b0;
      flush_bundle    <= '0;
      begin_held      <= 1'b0;
      begin_threshold <= '0;
    end else begin
      flush_due <= 1'b0;
      if (flush_due) begin
        residue       <= '0;
        residue_bytes <= '0;
      end else if (word_valid) begin
        if (joined_bytes >= 5'd8) begin
          residue       <= joined[119:64];
          residue_bytes <= 3'(joined_bytes - 5'd8);
          flush_due     <= word_final & joined_bytes != 5'd8;
          flush_bundle  <= word_bundle;
          if (word_final & joined_bytes == 5'd8) begin
            residue_bytes <= '0;
          end
        end else if (word_final) begin
          residue       <= '0;
          residue_bytes <= '0;
        end else begin
          residue       <= joined[55:0];
          residue_bytes <= 3'(joined_bytes);
        end
      end
      if (word_valid & word_begin & ~beat_write) begin
        begin_held      <= 1'b1;
        begin_threshold <= word_threshold;
      end else if (beat_write) begin
        begin_held <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output queue and port
  // ==========================================================================

  logic [63:0] output_data [OUTPUT_DEPTH];
  logic [7:0]  output_keep [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0] output_last;
  logic [OUTPUT_DEPTH-1:0] output_begin;
  logic [3:0]  output_bundle [OUTPUT_DEPTH];
  logic [4:0]  output_threshold [OUTPUT_DEPTH];
  logic [3:0]  output_read;
  logic [3:0]  output_write;
  logic        output_push;
  logic        output_pop;
  logic        in_packet;
  logic        port_free;
  logic        head_start;

  assign output_push = beat_write;
  assign port_free   = ~tm_rx_tvalid | tm_rx_tready;
  assign head_start  = output_count != 5'd0 & output_begin[output_read]
                     & output_count >= output_threshold[output_read];
  assign output_pop  = port_free & output_count != 5'd0 & (in_packet | head_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_read  <= '0;
      output_write <= '0;
      output_count <= '0;
      for (int entry = 0; entry < OUTPUT_DEPTH; entry++) begin
        output_last[entry]  <= 1'b0;
        output_begin[entry] <= 1'b0;
      end
    end else begin
      output_read  <= output_read + 4'(output_pop);
      output_write <= output_write + 4'(output_push);
      output_count <= output_count + 5'(output_push) - 5'(output_pop);
      if (output_push) begin
        output_last[output_write]  <= beat_last;
        output_begin[output_write] <= beat_begin | begin_held;
      end
    end
  end

  // The words of each entry have a clock gate of their own. The gate is also
  // open while the reset is asserted, so that a simulation that starts in
  // reset still clears the entry at a clock edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = output_push & output_write == 4'(entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load | in_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        output_data[entry]      <= '0;
        output_keep[entry]      <= '0;
        output_bundle[entry]    <= '0;
        output_threshold[entry] <= '0;
      end else if (output_push & output_write == 4'(entry)) begin
        output_data[entry]      <= beat_data;
        output_keep[entry]      <= beat_keep;
        output_bundle[entry]    <= beat_bundle;
        output_threshold[entry] <= begin_held ? begin_threshold : beat_threshold;
      end
    end
  end

  // reads in flight hold their beats in reserve
  logic [1:0] arrive_release;

  assign arrive_release = ~word_valid ? 2'd0
                        : (word_final & joined_bytes > 5'd8) ? 2'd1
                        : word_final ? 2'd2
                        : 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (stream_issue ? 5'(issue_reserve) : 5'd0)
                           - 5'(arrive_release) - 5'(flush_due);
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      tm_rx_tvalid <= 1'b0;
      tm_rx_tdata  <= '0;
      tm_rx_tkeep  <= '0;
      tm_rx_tlast  <= 1'b0;
      tm_rx_tuser  <= '0;
    end else begin
      if (output_pop) begin
        in_packet    <= ~output_last[output_read];
        tm_rx_tvalid <= 1'b1;
        tm_rx_tdata  <= output_data[output_read];
        tm_rx_tkeep  <= output_keep[output_read];
        tm_rx_tlast  <= output_last[output_read];
        tm_rx_tuser  <= output_bundle[output_read];
      end else if (tm_rx_tready) begin
        tm_rx_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet_valid  <= 1'b0;
      ev_packet_bundle <= '0;
    end else begin
      ev_packet_valid  <= tm_rx_tvalid & tm_rx_tready & tm_rx_tlast;
      ev_packet_bundle <= tm_rx_tuser;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) output_push |-> output_count != 5'(OUTPUT_DEPTH) | output_pop)
    else $error("output queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) word_valid & word_begin |-> residue_bytes == 3'd0)
    else $error("packet starts with bytes of the one before");

endmodule
