// ============================================================================
// tx_fragmenter.sv : buffer reads, framer beats, fragment completion
// ============================================================================

module tx_fragmenter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,

  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  logic [5:0]  descriptor_link,
  input  logic [28:0] descriptor_data,

  output logic        read_valid,
  output logic [10:0] read_addr,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,
  output logic        read_capture,

  output logic        fifo_wr_valid,
  input  logic        fifo_wr_ready,
  output logic [79:0] fifo_wr_data,
  input  logic [5:0]  fifo_wr_free,
  input  logic        fifo_wr_open,

  output logic        fragment_done_valid,
  output logic [5:0]  fragment_done_link,
  output logic [3:0]  fragment_done_bundle,
  output logic [9:0]  fragment_done_bytes,
  output logic [7:0]  fragment_done_slot,
  output logic [5:0]  fragment_done_record,

  output logic        ev_fragment_valid,
  output logic [3:0]  ev_fragment_bundle,
  output logic        ev_drop_reset_valid,
  output logic [3:0]  ev_drop_reset_bundle
);

  // Egress FIFO word:
  //   63:0   data, byte 0 in 7:0
  //   71:64  keep
  //   72     sof, the line header beat
  //   73     eof, the last beat
  //   79:74  link

  localparam int FRAGMENTS = 4;

  logic        stopped;
  logic        dropping;
  logic        done_now;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [2:0]  in_flight;
  logic        room;
  logic [6:0]  words_left;
  logic [10:0] word_addr;
  logic        issue_payload;
  logic        take;
  logic        cut;
  logic        cut_pending;
  logic        read_header;
  logic        read_last;
  logic        input_valid;

  // A read is issued only when its beat will find room in the FIFO. The
  // FIFO counts as reset while its write side is closed: when the core reset
  // waits for the ports, the framer side can be reset and the write side
  // closed a cycle before this unit is reset.
  assign stopped          = ~fifo_rst_n | ~fifo_wr_open | dropping;
  assign room             = fifo_wr_free > {3'b000, in_flight};
  assign issue_payload    = ~stopped & room & (words_left != 7'd0);
  assign descriptor_ready = ~stopped & room & (words_left == 7'd0);
  assign take             = descriptor_valid & descriptor_ready;
  assign cut              = stopped & (words_left != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_header <= 1'b0;
      read_last   <= 1'b0;
      read_addr   <= '0;
    end else begin
      read_valid  <= issue_payload | take;
      read_header <= take;
      read_last   <= issue_payload & (words_left == 7'd1);
      if (take) begin
        read_addr <= {3'b000, descriptor_data[7:0]};
      end else if (issue_payload) begin
        read_addr <= word_addr;
      end
    end
  end

  // payload words, wrapping from 2047 to 256
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_addr  <= '0;
      words_left <= '0;
    end else if (take) begin
      word_addr  <= descriptor_data[18:8];
      words_left <= 7'((10'(descriptor_data[28:19]) + 10'd7) >> 3);
    end else if (cut) begin
      words_left <= '0;
    end else if (issue_payload) begin
      word_addr  <= (word_addr == 11'd2047) ? 11'd256 : word_addr + 11'd1;
      words_left <= words_left - 7'd1;
    end
  end

  // reads issued whose beat has not yet left the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(issue_payload | take) - 3'(input_valid);
    end
  end

  // ==========================================================================
  // Fragments in flight
  // ==========================================================================

  logic [5:0] fragment_link  [FRAGMENTS];
  logic [7:0] fragment_slot  [FRAGMENTS];
  logic [9:0] fragment_bytes [FRAGMENTS];
  logic [1:0] fragment_first;
  logic [1:0] fragment_next;
  logic [2:0] fragment_count;
  logic [5:0] head_link;
  logic [7:0] head_slot;
  logic [9:0] head_bytes;

  assign head_link  = fragment_link[fragment_first];
  assign head_slot  = fragment_slot[fragment_first];
  assign head_bytes = fragment_bytes[fragment_first];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_first <= '0;
      fragment_next  <= '0;
      fragment_count <= '0;
      for (int entry = 0; entry < FRAGMENTS; entry++) begin
        fragment_link[entry]  <= '0;
        fragment_slot[entry]  <= '0;
        fragment_bytes[entry] <= '0;
      end
    end else begin
      if (take) begin
        fragment_link[fragment_next]  <= descriptor_link;
        fragment_slot[fragment_next]  <= descriptor_data[7:0];
        fragment_bytes[fragment_next] <= descriptor_data[28:19];
        fragment_next                 <= fragment_next + 2'd1;
      end
      if (done_now) begin
        fragment_first <= fragment_first + 2'd1;
      end
      fragment_count <= fragment_count + 3'(take) - 3'(done_now);
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [3:1]  stage_header;
  logic [3:1]  stage_last;
  logic        input_header;
  logic        input_last;
  logic [63:0] input_data;

  // read tags, in step with the buffer's four-cycle read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_header <= '0;
      stage_last   <= '0;
      input_valid  <= 1'b0;
      input_header <= 1'b0;
      input_last   <= 1'b0;
      input_data   <= '0;
    end else begin
      stage_header <= {stage_header[2:1], read_header};
      stage_last   <= {stage_last[2:1], read_last};
      input_valid  <= read_data_valid;
      input_header <= stage_header[3];
      input_last   <= stage_last[3];
      if (read_data_valid) begin
        input_data <= read_data;
      end
    end
  end

  assign read_capture = input_valid;

  // ==========================================================================
  // Framer beats
  // ==========================================================================

  logic [63:0] line_header;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic [3:0]  header_bundle;
  logic [5:0]  header_record;

  // FF 03 00 3D, then B and E, then the sequence MSB first
  assign line_header = {input_data[7:0], input_data[15:8], input_data[23:16], input_data[31:30], 6'd0, 8'h3D, 8'h00, 8'h03, 8'hFF};
  assign beat_data   = input_header ? line_header : input_data;
  assign beat_keep = (input_last && head_bytes[2:0] != 3'd0) ? ~(8'hFF << head_bytes[2:0]) : 8'hFF;

  // Beats are discarded while stopped. The write side is open otherwise,
  // so with the credit a beat is never refused.
  assign fifo_wr_valid = input_valid & ~stopped;
  assign fifo_wr_data  = {head_link, input_last, input_header, beat_keep, beat_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_bundle <= '0;
      header_record <= '0;
    end else if (input_valid && input_header) begin
      header_bundle <= input_data[41:38];
      header_record <= input_data[37:32];
    end
  end

  // ==========================================================================
  // Completion and framer reset
  // ==========================================================================

  logic last_beat;
  logic cut_finish;

  // A fragment cut short by a FIFO reset has no read tagged last, so it is
  // closed once every read already issued has returned
  assign last_beat  = input_valid & input_last;
  assign cut_finish = cut_pending & (in_flight == 3'd0);
  assign done_now   = last_beat | cut_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
    end else if (cut) begin
      cut_pending <= 1'b1;
    end else if (cut_finish) begin
      cut_pending <= 1'b0;
    end
  end

  // fragments taken before the reset are all dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else begin
      dropping <= ~fifo_rst_n | ~fifo_wr_open | (dropping & (fragment_count != 3'd0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_done_valid  <= 1'b0;
      fragment_done_link   <= '0;
      fragment_done_bundle <= '0;
      fragment_done_bytes  <= '0;
      fragment_done_slot   <= '0;
      fragment_done_record <= '0;
      ev_fragment_valid    <= 1'b0;
      ev_drop_reset_valid  <= 1'b0;
    end else begin
      fragment_done_valid <= done_now;
      ev_fragment_valid   <= last_beat & ~stopped;
      ev_drop_reset_valid <= done_now & stopped;
      if (done_now) begin
        fragment_done_link   <= head_link;
        fragment_done_bundle <= header_bundle;
        fragment_done_bytes  <= head_bytes;
        fragment_done_slot   <= head_slot;
        fragment_done_record <= header_record;
      end
    end
  end

  assign ev_fragment_bundle   = fragment_done_bundle;
  assign ev_drop_reset_bundle = fragment_done_bundle;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_fragment_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> (fragment_count != 3'(FRAGMENTS)) || done_now);

  a_read_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_data_valid == $past(read_valid, 3));

  // Sampled before the edge, so the edge at which the unit enters reset is
  // checked as well
  a_beat_accepted : assert property (@(posedge clk)
    rst_n === 1'b1 && fifo_wr_valid === 1'b1 |-> fifo_wr_ready === 1'b1)
    else $error("egress FIFO refused a beat while tx_fragmenter is out of reset");

  a_cut_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cut_finish |-> fragment_count == 3'd1);

  a_no_take_while_cut : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> !cut_pending);

endmodule
