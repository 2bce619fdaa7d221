// ============================================================================
// tx_ingress.sv : transmit packet intake, payload ring and records
// ============================================================================

module tx_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          port_open,

  input  logic [63:0]   tm_tx_tdata,
  input  logic [7:0]    tm_tx_tkeep,
  input  logic          tm_tx_tlast,
  input  logic [3:0]    tm_tx_tuser,
  input  logic          tm_tx_tvalid,
  output logic          tm_tx_tready,

  input  logic [223:0]  cfg_mrru,

  output logic          payload_write_valid,
  input  logic          payload_write_ready,
  output logic [10:0]   payload_write_addr,
  output logic [63:0]   payload_write_data,

  output logic          packet_valid,
  input  logic          packet_ready,
  output logic [5:0]    packet_record,
  output logic [3:0]    packet_bundle,
  output logic [10:0]   packet_start,
  output logic [13:0]   packet_length,

  input  logic          divider_cut_done_valid,
  input  logic [5:0]    divider_cut_done_record,
  input  logic          balancer_cut_done_valid,
  input  logic [5:0]    balancer_cut_done_record,
  input  logic          fragment_add_valid,
  input  logic [5:0]    fragment_add_record,
  input  logic          fragment_done_valid,
  input  logic [5:0]    fragment_done_record,

  output logic          ev_packet_valid,
  output logic [3:0]    ev_packet_bundle,
  output logic          ev_drop_size_valid,
  output logic [3:0]    ev_drop_size_bundle,

  output logic [10:0]   stat_payload_free
);

  localparam int RECORDS = 64;
  localparam logic [10:0] RING_FIRST = 11'd256;
  localparam logic [10:0] RING_LAST = 11'd2047;
  localparam logic [10:0] RING_WORDS = 11'd1792;
  localparam logic [13:0] RING_BYTES = 14'd14336;

  // --------------------------------------------------------------------------
  // Input registers and skid buffer
  // --------------------------------------------------------------------------

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [3:0]  beat_user;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [7:0]  spare_keep;
  logic        spare_last;
  logic [3:0]  spare_user;
  logic        beat_take;
  logic        ready;

  // port_open falls at least one edge before the domain enters reset
  assign tm_tx_tready = ready & port_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_keep <= '0;
      beat_last <= 1'b0;
      beat_user <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_keep <= '0;
      spare_last <= 1'b0;
      spare_user <= '0;
    end else if (spare_valid) begin
      if (beat_take) begin
        beat_valid <= 1'b1;
        beat_data <= spare_data;
        beat_keep <= spare_keep;
        beat_last <= spare_last;
        beat_user <= spare_user;
        spare_valid <= 1'b0;
        ready <= 1'b1;
      end
    end else if (beat_valid && !beat_take) begin
      // beat held, so a beat arriving now waits in the spare register
      spare_valid <= tm_tx_tvalid & tm_tx_tready;
      spare_data <= tm_tx_tdata;
      spare_keep <= tm_tx_tkeep;
      spare_last <= tm_tx_tlast;
      spare_user <= tm_tx_tuser;
      ready <= ~(tm_tx_tvalid & tm_tx_tready);
    end else begin
      beat_valid <= tm_tx_tvalid & tm_tx_tready;
      beat_data <= tm_tx_tdata;
      beat_keep <= tm_tx_tkeep;
      beat_last <= tm_tx_tlast;
      beat_user <= tm_tx_tuser;
      ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat length and size limit
  // --------------------------------------------------------------------------

  logic [3:0]  beat_bytes;
  logic [13:0] mrru;
  logic [13:0] limit;

  // keep is 2**n - 1 on the last beat, all ones before it
  always_comb begin
    if (!beat_last || beat_keep[7]) begin
      beat_bytes = 4'd8;
    end else begin
      beat_bytes = {1'b0, beat_keep[3] & ~beat_keep[7],
                    (beat_keep[1] & ~beat_keep[3]) | (beat_keep[5] & ~beat_keep[7]),
                    (beat_keep[0] & ~beat_keep[1]) | (beat_keep[2] & ~beat_keep[3])
                    | (beat_keep[4] & ~beat_keep[5]) | (beat_keep[6] & ~beat_keep[7])};
    end
  end

  assign mrru = cfg_mrru[14*beat_user +: 14];
  assign limit = (mrru > RING_BYTES) ? RING_BYTES : mrru;

  // --------------------------------------------------------------------------
  // Packet being received
  // --------------------------------------------------------------------------

  logic        packet_first;
  logic        dropping;
  logic [3:0]  current_bundle;
  logic [13:0] current_bytes;
  logic [10:0] current_start;
  logic [10:0] current_words;
  logic [10:0] write_word;
  logic [11:0] words_left;
  logic [2:0]  limit_rest;
  logic [10:0] free_words;

  // The limit is kept as whole words left plus the odd bytes, so the test
  // on each beat is a zero check and a 3-bit compare. The first beat never
  // exceeds it, because the MRRU is at least 64.
  logic [3:0]  bundle_now;
  logic        over;
  logic        discard;
  logic        records_full;
  logic        write_stage_free;
  logic        beat_write;
  logic        beat_allocate;
  logic [13:0] packet_bytes;
  logic [10:0] write_word_next;

  assign bundle_now = packet_first ? beat_user : current_bundle;
  assign over = ~packet_first & (words_left == 12'd0) & (beat_bytes > {1'b0, limit_rest});
  assign discard = dropping | over;
  assign write_stage_free = ~payload_write_valid | payload_write_ready;
  assign beat_take = beat_valid
                     & (discard | (write_stage_free & (free_words != 11'd0) & (~beat_last | ~records_full)));
  assign beat_write = beat_take & ~discard;
  assign beat_allocate = beat_write & beat_last;
  assign packet_bytes = (packet_first ? 14'd0 : current_bytes) + 14'(beat_bytes);
  assign write_word_next = (write_word == RING_LAST) ? RING_FIRST : (write_word + 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_first <= 1'b1;
      dropping <= 1'b0;
      current_bundle <= '0;
      current_bytes <= '0;
      current_start <= RING_FIRST;
      current_words <= '0;
      write_word <= RING_FIRST;
      words_left <= '0;
      limit_rest <= '0;
    end else if (beat_take) begin
      packet_first <= beat_last;
      current_bytes <= packet_bytes;
      if (packet_first) begin
        current_bundle <= beat_user;
        words_left <= {1'b0, limit[13:3]} - 12'd1;
        limit_rest <= limit[2:0];
      end else if (!discard) begin
        words_left <= words_left - 12'd1;
      end
      if (over) begin
        // discard from here to tlast and rewind to the packet's first word
        dropping <= ~beat_last;
        write_word <= current_start;
        current_words <= '0;
      end else if (dropping) begin
        dropping <= ~beat_last;
      end else if (beat_last) begin
        write_word <= write_word_next;
        current_start <= write_word_next;
        current_words <= '0;
      end else begin
        write_word <= write_word_next;
        current_words <= current_words + 11'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload write stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_write_valid <= 1'b0;
      payload_write_addr <= '0;
      payload_write_data <= '0;
    end else if (beat_write) begin
      payload_write_valid <= 1'b1;
      payload_write_addr <= write_word;
      payload_write_data <= beat_data;
    end else if (payload_write_ready) begin
      payload_write_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Packet records
  // --------------------------------------------------------------------------

  logic [3:0]  record_bundle [RECORDS];
  logic [10:0] record_start [RECORDS];
  logic [13:0] record_length [RECORDS];
  logic [7:0]  record_count [RECORDS];
  logic [RECORDS-1:0] record_cut;

  // allocation, hand-off to the divider and release, each with a wrap bit
  logic [6:0]  allocate_pointer;
  logic [6:0]  divider_pointer;
  logic [6:0]  release_pointer;
  logic [5:0]  oldest;
  logic        release_record;
  logic [10:0] release_words;
  logic        hand_off;

  assign records_full = (allocate_pointer[6] != release_pointer[6])
                        & (allocate_pointer[5:0] == release_pointer[5:0]);
  assign oldest = release_pointer[5:0];
  assign release_record = (release_pointer != allocate_pointer)
                          & record_cut[oldest] & (record_count[oldest] == 8'd0);
  assign release_words = record_length[oldest][13:3] + 11'(|record_length[oldest][2:0]);
  assign hand_off = (divider_pointer != allocate_pointer) & (~packet_valid | packet_ready);

  // events from the divider, the balancer and the fragmenter
  logic        cut_divider_valid;
  logic [5:0]  cut_divider_record;
  logic        cut_balancer_valid;
  logic [5:0]  cut_balancer_record;
  logic        add_valid;
  logic [5:0]  add_record;
  logic        done_valid;
  logic [5:0]  done_record;

  // Every event is delayed by the same one cycle, so a cut never overtakes
  // the fragment adds that came before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_divider_valid <= 1'b0;
      cut_divider_record <= '0;
      cut_balancer_valid <= 1'b0;
      cut_balancer_record <= '0;
      add_valid <= 1'b0;
      add_record <= '0;
      done_valid <= 1'b0;
      done_record <= '0;
    end else begin
      cut_divider_valid <= divider_cut_done_valid;
      cut_divider_record <= divider_cut_done_record;
      cut_balancer_valid <= balancer_cut_done_valid;
      cut_balancer_record <= balancer_cut_done_record;
      add_valid <= fragment_add_valid;
      add_record <= fragment_add_record;
      done_valid <= fragment_done_valid;
      done_record <= fragment_done_record;
    end
  end

  // One gate for each record. The gates are also open while the reset is
  // asserted, so that a simulation that starts in reset clears the records.
  logic in_reset;

  assign in_reset = ~rst_n;

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic allocate_hit;
    logic cut_hit;
    logic add_hit;
    logic done_hit;
    logic record_clk;

    assign allocate_hit = beat_allocate & (allocate_pointer[5:0] == 6'(r));
    assign cut_hit = (cut_divider_valid & (cut_divider_record == 6'(r)))
                     | (cut_balancer_valid & (cut_balancer_record == 6'(r)));
    assign add_hit = add_valid & (add_record == 6'(r));
    assign done_hit = done_valid & (done_record == 6'(r));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_hit | cut_hit | (add_hit ^ done_hit) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_bundle[r] <= '0;
        record_start[r] <= '0;
        record_length[r] <= '0;
        record_count[r] <= '0;
        record_cut[r] <= 1'b0;
      end else if (beat_allocate && allocate_pointer[5:0] == 6'(r)) begin
        record_bundle[r] <= bundle_now;
        record_start[r] <= current_start;
        record_length[r] <= packet_bytes;
        record_count[r] <= '0;
        record_cut[r] <= 1'b0;
      end else begin
        if ((cut_divider_valid && cut_divider_record == 6'(r))
            || (cut_balancer_valid && cut_balancer_record == 6'(r))) begin
          record_cut[r] <= 1'b1;
        end
        if (add_valid && add_record == 6'(r) && !(done_valid && done_record == 6'(r))) begin
          record_count[r] <= record_count[r] + 8'd1;
        end else if (done_valid && done_record == 6'(r) && !(add_valid && add_record == 6'(r))) begin
          record_count[r] <= record_count[r] - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      divider_pointer <= '0;
      release_pointer <= '0;
    end else begin
      if (beat_allocate) begin
        allocate_pointer <= allocate_pointer + 7'd1;
      end
      if (hand_off) begin
        divider_pointer <= divider_pointer + 7'd1;
      end
      if (release_record) begin
        release_pointer <= release_pointer + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Records to the divider
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_record <= '0;
      packet_bundle <= '0;
      packet_start <= '0;
      packet_length <= '0;
    end else if (hand_off) begin
      packet_valid <= 1'b1;
      packet_record <= divider_pointer[5:0];
      packet_bundle <= record_bundle[divider_pointer[5:0]];
      packet_start <= record_start[divider_pointer[5:0]];
      packet_length <= record_length[divider_pointer[5:0]];
    end else if (packet_ready) begin
      packet_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Free words of the ring
  // --------------------------------------------------------------------------

  logic [10:0] refund_words;

  assign refund_words = (beat_take && over) ? current_words : 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= RING_WORDS;
    end else begin
      free_words <= free_words - 11'(beat_write) + refund_words
                    + (release_record ? release_words : 11'd0);
    end
  end

  assign stat_payload_free = free_words;

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet_valid <= 1'b0;
      ev_packet_bundle <= '0;
      ev_drop_size_valid <= 1'b0;
      ev_drop_size_bundle <= '0;
    end else begin
      ev_packet_valid <= beat_allocate;
      ev_packet_bundle <= bundle_now;
      ev_drop_size_valid <= beat_take & beat_last & discard;
      ev_drop_size_bundle <= bundle_now;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  keep_form : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    beat_valid |-> (beat_last ? ((beat_keep & (beat_keep + 8'd1)) == 8'd0 && beat_keep != 8'd0)
                              : beat_keep == 8'hff));

  ring_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    free_words <= RING_WORDS);

  count_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    done_valid && !(add_valid && add_record == done_record) |-> record_count[done_record] != 8'd0);

  limit_floor : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    beat_valid && packet_first |-> limit >= 14'd64);

  cut_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cut_divider_valid |-> !record_cut[cut_divider_record]);

endmodule
