// ============================================================================
// rx_parser.sv : header check, link lookup and payload writes
// ============================================================================

module rx_parser #(
  parameter int LINKS = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fifo_rst_n,

  input  logic [LINKS-1:0]   cfg_link_enable,
  input  logic [LINKS*4-1:0] cfg_link_bundle,

  // receive FIFO
  input  logic               fifo_rd_valid,
  output logic               fifo_rd_ready,
  input  logic [81:0]        fifo_rd_data,

  // decision request
  output logic               fragment_valid,
  input  logic               fragment_ready,
  input  logic               fragment_stored,
  output logic [5:0]         fragment_link,
  output logic [3:0]         fragment_bundle,
  output logic [23:0]        fragment_sequence,
  output logic               fragment_begin,
  output logic               fragment_end,
  output logic [10:0]        fragment_length,
  output logic [7:0]         fragment_first_chunk,
  output logic [7:0]         fragment_last_chunk,
  output logic [5:0]         fragment_chunks,
  output logic               pool_request,

  // chunks
  input  logic               chunk_alloc_valid,
  output logic               chunk_alloc_ready,
  input  logic [7:0]         chunk_alloc_id,
  output logic               drop_free_valid,
  input  logic               drop_free_ready,
  output logic [7:0]         drop_free_first,
  output logic [7:0]         drop_free_last,
  output logic [5:0]         drop_free_count,

  // payload writes
  output logic               write_valid,
  input  logic               write_ready,
  output logic [10:0]        write_addr,
  output logic [63:0]        write_data,

  output logic               ev_fragment_valid,
  output logic [3:0]         ev_fragment_bundle,
  output logic               ev_bad_header,
  output logic               ev_no_link
);

  localparam logic [31:0] LINE_HEADER = 32'h3D00_03FF;
  localparam int          MAX_BYTES   = 2047;

  // ==========================================================================
  // Beat fields
  // ==========================================================================

  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_sof;
  logic        beat_eof;
  logic [7:0]  beat_link;
  logic [3:0]  beat_bytes;
  logic        header_good;

  assign beat_data = fifo_rd_data[63:0];
  assign beat_keep = fifo_rd_data[71:64];
  assign beat_sof  = fifo_rd_data[72];
  assign beat_eof  = fifo_rd_data[73];
  assign beat_link = fifo_rd_data[81:74];

  always_comb begin
    beat_bytes = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      beat_bytes = beat_bytes + 4'(beat_keep[lane]);
    end
  end

  assign header_good = beat_data[31:0] == LINE_HEADER & beat_keep == 8'hFF;

  // ==========================================================================
  // Receive
  // ==========================================================================

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_BODY,
    RECEIVE_SKIP
  } receive_state_t;

  receive_state_t receive_state;

  logic        body_too_long;
  logic [7:0]  body_link;
  logic [23:0] body_sequence;
  logic        body_begin;
  logic        body_end;
  logic [11:0] body_bytes;
  logic [2:0]  body_words;
  logic [7:0]  body_first;
  logic [7:0]  body_last;
  logic [5:0]  body_chunks;
  logic [11:0] bytes_after;
  logic        beat_overruns;
  logic        need_chunk;
  logic        beat_ok;

  // handover to the lookup stage
  logic        lookup_valid;
  logic        lookup_bad;
  logic        lookup_load;
  logic        lookup_take;

  // write queue
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [10:0] queue_addr [4];
  logic [63:0] queue_data [4];
  logic        queue_push;
  logic        queue_pop;

  logic        free_room;
  logic        fifo_restart;
  logic        lookup_silent;
  logic        beat_present;
  logic        beat_pop;
  logic        end_fragment;
  logic        abort_fragment;
  logic        stray_beat;

  assign beat_present  = fifo_rd_valid;
  assign bytes_after   = body_bytes + 12'(beat_bytes);
  assign beat_overruns = bytes_after > 12'(MAX_BYTES);
  assign need_chunk    = ~body_too_long & ~beat_overruns & body_words[2:0] == 3'd0;
  assign beat_ok       = beat_eof | beat_keep == 8'hFF;

  // A body beat goes on when the queue has room and a chunk is at hand for
  // the first word of each chunk. The last beat also needs the lookup stage.
  always_comb begin
    beat_pop          = 1'b0;
    chunk_alloc_ready = 1'b0;
    queue_push        = 1'b0;
    lookup_load       = 1'b0;
    lookup_bad        = 1'b0;
    lookup_silent     = 1'b0;
    end_fragment      = 1'b0;
    abort_fragment    = 1'b0;
    stray_beat        = 1'b0;
    unique case (receive_state)
      RECEIVE_IDLE: begin
        if (beat_present) begin
          if (beat_sof & header_good & ~beat_eof) begin
            beat_pop = 1'b1;
          end else if (~lookup_valid) begin
            beat_pop    = 1'b1;
            lookup_load = 1'b1;
            lookup_bad  = 1'b1;
            stray_beat  = 1'b1;
          end
        end
      end
      RECEIVE_BODY: begin
        if (fifo_restart) begin
          if (~lookup_valid) begin
            lookup_load    = 1'b1;
            lookup_bad     = 1'b1;
            lookup_silent  = 1'b1;
            abort_fragment = 1'b1;
          end
        end else if (beat_present & beat_sof) begin
          if (~lookup_valid) begin
            lookup_load    = 1'b1;
            lookup_bad     = 1'b1;
            abort_fragment = 1'b1;
          end
        end else if (beat_present & ~beat_ok) begin
          if (~lookup_valid) begin
            beat_pop       = 1'b1;
            lookup_load    = 1'b1;
            lookup_bad     = 1'b1;
            abort_fragment = 1'b1;
          end
        end else if (beat_present & queue_count != 3'd4 & (~need_chunk | chunk_alloc_valid)
                     & (~beat_eof | ~lookup_valid)) begin
          beat_pop          = 1'b1;
          chunk_alloc_ready = need_chunk;
          queue_push        = ~body_too_long & ~beat_overruns;
          if (beat_eof) begin
            lookup_load  = 1'b1;
            lookup_bad   = body_too_long | beat_overruns;
            end_fragment = 1'b1;
          end
        end
      end
      RECEIVE_SKIP: begin
        if (beat_present & beat_sof) begin
          beat_pop = 1'b0;
        end else if (beat_present) begin
          beat_pop = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign fifo_rd_ready = beat_pop;

  // A reset of the FIFO loses the rest of the fragment in progress, which is
  // then abandoned without a count, as a fragment lost on the line would be.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_restart <= 1'b0;
    end else begin
      fifo_restart <= ~fifo_rst_n | (fifo_restart & receive_state != RECEIVE_IDLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_state <= RECEIVE_IDLE;
    end else begin
      unique case (receive_state)
        RECEIVE_IDLE: begin
          if (beat_pop & beat_sof & header_good & ~beat_eof) begin
            receive_state <= RECEIVE_BODY;
          end else if (stray_beat & ~beat_eof) begin
            receive_state <= RECEIVE_SKIP;
          end
        end
        RECEIVE_BODY: begin
          if (abort_fragment & beat_pop & ~beat_eof) begin
            receive_state <= RECEIVE_SKIP;
          end else if (abort_fragment | end_fragment) begin
            receive_state <= RECEIVE_IDLE;
          end
        end
        RECEIVE_SKIP: begin
          if (fifo_restart | (beat_present & (beat_sof | beat_eof))) begin
            receive_state <= RECEIVE_IDLE;
          end
        end
        default: begin
          receive_state <= RECEIVE_IDLE;
        end
      endcase
    end
  end

  // fragment being received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_too_long <= 1'b0;
      body_link     <= '0;
      body_sequence <= '0;
      body_begin    <= 1'b0;
      body_end      <= 1'b0;
      body_bytes    <= '0;
      body_words    <= '0;
      body_first    <= '0;
      body_last     <= '0;
      body_chunks   <= '0;
    end else if (receive_state == RECEIVE_IDLE & beat_pop) begin
      body_too_long <= 1'b0;
      body_link     <= beat_link;
      body_begin    <= beat_data[39];
      body_end      <= beat_data[38];
      body_sequence <= {beat_data[47:40], beat_data[55:48], beat_data[63:56]};
      body_bytes    <= '0;
      body_words    <= '0;
      body_chunks   <= '0;
    end else if (receive_state == RECEIVE_BODY & beat_pop & ~abort_fragment) begin
      body_words <= body_words + 3'd1;
      if (body_too_long | beat_overruns) begin
        body_too_long <= 1'b1;
      end else begin
        body_bytes <= bytes_after;
      end
      if (chunk_alloc_ready) begin
        body_last   <= chunk_alloc_id;
        body_chunks <= body_chunks + 6'd1;
        if (body_chunks == 6'd0) begin
          body_first <= chunk_alloc_id;
        end
      end
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  assign queue_pop   = write_valid & write_ready;
  assign write_valid = queue_count != 3'd0;
  assign write_addr  = queue_addr[queue_read];
  assign write_data  = queue_data[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read  <= queue_read + 2'(queue_pop);
      queue_write <= queue_write + 2'(queue_push);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue_addr[entry] <= '0;
        queue_data[entry] <= '0;
      end
    end else if (queue_push) begin
      queue_addr[queue_write] <= {(chunk_alloc_ready ? chunk_alloc_id : body_last), body_words[2:0]};
      queue_data[queue_write] <= beat_data;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic        entry_bad;
  logic        entry_silent;
  logic [7:0]  entry_link;
  logic [63:0] link_enable;
  logic [255:0] link_bundle;
  logic [23:0] entry_sequence;
  logic        entry_begin;
  logic        entry_end;
  logic [10:0] entry_length;
  logic [7:0]  entry_first;
  logic [7:0]  entry_last;
  logic [5:0]  entry_chunks;
  logic        entry_enabled;
  logic [3:0]  entry_bundle;

  // drop returns
  logic [1:0]  free_count;
  logic [7:0]  free_first [2];
  logic [7:0]  free_last [2];
  logic [5:0]  free_chunks [2];
  logic        free_push_entry;
  logic        free_push_decision;
  logic        free_pop;

  // Words of the fragment still in the write queue, so that it is never
  // offered for release before its payload is in the banks
  logic [2:0] entry_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_words <= '0;
    end else if (lookup_load) begin
      entry_words <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end else if (entry_words != 3'd0 & queue_pop) begin
      entry_words <= entry_words - 3'd1;
    end
  end

  // links at or above LINKS do not exist
  assign link_enable   = 64'(cfg_link_enable);
  assign link_bundle   = 256'(cfg_link_bundle);
  assign entry_enabled = entry_link < 8'(LINKS) & link_enable[entry_link[5:0]];
  assign entry_bundle  = link_bundle[entry_link[5:0]*4 +: 4];

  assign free_room   = free_count == 2'd0;
  assign lookup_take = lookup_valid & free_room & ~fragment_valid
                     & (entry_bad | entry_words == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid   <= 1'b0;
      entry_bad      <= 1'b0;
      entry_silent   <= 1'b0;
      entry_link     <= '0;
      entry_sequence <= '0;
      entry_begin    <= 1'b0;
      entry_end      <= 1'b0;
      entry_length   <= '0;
      entry_first    <= '0;
      entry_last     <= '0;
      entry_chunks   <= '0;
    end else if (lookup_load) begin
      lookup_valid   <= 1'b1;
      entry_bad      <= lookup_bad;
      entry_silent   <= lookup_silent;
      entry_link     <= body_link;
      entry_sequence <= body_sequence;
      entry_begin    <= body_begin;
      entry_end      <= body_end;
      entry_length   <= bytes_after[10:0];
      entry_first    <= body_chunks == 6'd0 ? chunk_alloc_id : body_first;
      entry_last     <= chunk_alloc_ready ? chunk_alloc_id : body_last;
      entry_chunks   <= receive_state == RECEIVE_BODY ? body_chunks + 6'(chunk_alloc_ready) : 6'd0;
    end else if (lookup_take) begin
      lookup_valid <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_fragment_valid  <= 1'b0;
      ev_fragment_bundle <= '0;
      ev_bad_header      <= 1'b0;
      ev_no_link         <= 1'b0;
    end else begin
      ev_fragment_valid  <= lookup_take & ~entry_bad & entry_enabled;
      ev_fragment_bundle <= entry_bundle;
      ev_bad_header      <= lookup_take & entry_bad & ~entry_silent;
      ev_no_link         <= lookup_take & ~entry_bad & ~entry_enabled;
    end
  end

  // ==========================================================================
  // Decision request
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_valid       <= 1'b0;
      fragment_link        <= '0;
      fragment_bundle      <= '0;
      fragment_sequence    <= '0;
      fragment_begin       <= 1'b0;
      fragment_end         <= 1'b0;
      fragment_length      <= '0;
      fragment_first_chunk <= '0;
      fragment_last_chunk  <= '0;
      fragment_chunks      <= '0;
    end else if (lookup_take & ~entry_bad & entry_enabled) begin
      fragment_valid       <= 1'b1;
      fragment_link        <= entry_link[5:0];
      fragment_bundle      <= entry_bundle;
      fragment_sequence    <= entry_sequence;
      fragment_begin       <= entry_begin;
      fragment_end         <= entry_end;
      fragment_length      <= entry_length;
      fragment_first_chunk <= entry_first;
      fragment_last_chunk  <= entry_last;
      fragment_chunks      <= entry_chunks;
    end else if (fragment_ready) begin
      fragment_valid <= 1'b0;
    end
  end

  // A fragment that finds the pool empty asks for the pool rule, but only
  // while no decision or drop of this unit is pending, since those come first
  // and may return chunks themselves.
  assign pool_request = receive_state == RECEIVE_BODY & beat_present & ~beat_sof & beat_ok
                      & need_chunk & ~chunk_alloc_valid
                      & ~fragment_valid & ~lookup_valid & free_count == 2'd0;

  // ==========================================================================
  // Drop returns
  // ==========================================================================

  assign free_push_entry    = lookup_take & (entry_bad | ~entry_enabled) & entry_chunks != 6'd0;
  assign free_push_decision = fragment_valid & fragment_ready & ~fragment_stored;
  assign free_pop           = drop_free_valid & drop_free_ready;

  assign drop_free_valid = free_count != 2'd0;
  assign drop_free_first = free_first[0];
  assign drop_free_last  = free_last[0];
  assign drop_free_count = free_chunks[0];

  // The lookup stage only pushes into an empty queue, and the decision
  // request is pushed at most once per lookup, so two entries suffice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= '0;
      for (int entry = 0; entry < 2; entry++) begin
        free_first[entry]  <= '0;
        free_last[entry]   <= '0;
        free_chunks[entry] <= '0;
      end
    end else begin
      if (free_pop) begin
        free_first[0]  <= free_first[1];
        free_last[0]   <= free_last[1];
        free_chunks[0] <= free_chunks[1];
      end
      if (free_push_decision) begin
        free_first[1'(free_count - 2'(free_pop))]  <= fragment_first_chunk;
        free_last[1'(free_count - 2'(free_pop))]   <= fragment_last_chunk;
        free_chunks[1'(free_count - 2'(free_pop))] <= fragment_chunks;
      end else if (free_push_entry) begin
        free_first[1'(free_count - 2'(free_pop))]  <= entry_first;
        free_last[1'(free_count - 2'(free_pop))]   <= entry_last;
        free_chunks[1'(free_count - 2'(free_pop))] <= entry_chunks;
      end
      free_count <= free_count + 2'(free_push_decision) + 2'(free_push_entry) - 2'(free_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(free_push_decision & free_push_entry))
    else $error("two drop returns in one cycle");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_count <= 2'd2)
    else $error("drop return queue overflow");

endmodule
