// ============================================================================
// tx_divider.sv : fragment share by redundant binary division
// ============================================================================

module tx_divider (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [111:0]  cfg_bundle_links,

  input  logic          packet_valid,
  output logic          packet_ready,
  input  logic [5:0]    packet_record,
  input  logic [3:0]    packet_bundle,
  input  logic [10:0]   packet_start,
  input  logic [13:0]   packet_length,

  output logic          share_valid,
  input  logic          share_ready,
  output logic [5:0]    share_record,
  output logic [3:0]    share_bundle,
  output logic [10:0]   share_start,
  output logic [13:0]   share_length,
  output logic [9:3]    share_bytes,

  output logic          cut_done_valid,
  output logic [5:0]    cut_done_record,
  output logic          ev_nolink_valid,
  output logic [3:0]    ev_nolink_bundle
);

  // Remainder digits cover the divisor at its largest shift (127 << 13) with
  // one spare digit on top, so the subtraction never borrows out of the word.
  localparam int DIGITS = 21;
  localparam int LAST_STEP = 7;

  // --------------------------------------------------------------------------
  // Signed-digit subtraction
  // --------------------------------------------------------------------------

  // Minuend digits are plus - minus, the subtrahend is plain binary. A borrow
  // moves at most one digit, so the delay does not grow with the width.
  function automatic logic [2*DIGITS-1:0] subtract(
    input logic [DIGITS-1:0] plus,
    input logic [DIGITS-1:0] minus,
    input logic [DIGITS-1:0] subtrahend
  );
    logic [DIGITS-1:0] borrow;
    logic [DIGITS-1:0] borrow_in;
    logic [DIGITS-1:0] interim;
    borrow = minus | (~plus & subtrahend);
    interim = plus ^ minus ^ subtrahend;
    borrow_in = {borrow[DIGITS-2:0], 1'b0};
    subtract = {interim & ~borrow_in, ~interim & borrow_in};
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic                busy;
  logic [2:0]          step;
  logic [DIGITS-1:0]   remainder_plus;
  logic [DIGITS-1:0]   remainder_minus;
  logic [DIGITS-1:0]   divisor;
  logic                quotient_prev;
  logic [12:0]         quotient_bits;
  logic                zero_seen;
  logic [5:0]          work_record;
  logic [3:0]          work_bundle;
  logic [10:0]         work_start;
  logic [13:0]         work_length;

  logic [6:0]          links;
  logic                accept;
  logic                finish;
  logic                output_free;

  assign links = cfg_bundle_links[7*packet_bundle +: 7];
  assign output_free = ~share_valid | share_ready;
  assign finish = busy & (step == 3'(LAST_STEP)) & output_free;
  assign packet_ready = ~busy | finish;
  assign accept = packet_valid & packet_ready;

  // --------------------------------------------------------------------------
  // First half step
  // --------------------------------------------------------------------------

  logic                negative_a;
  logic                zero_a;
  logic                bit_a;
  logic [2*DIGITS-1:0] difference_kept_a;
  logic [2*DIGITS-1:0] difference_flipped_a;
  logic [DIGITS-1:0]   plus_a;
  logic [DIGITS-1:0]   minus_a;

  // Sign and magnitude from the partial remainder's own digits, in parallel
  // with both subtractions
  assign negative_a = remainder_plus < remainder_minus;
  assign zero_a = ~|(remainder_plus | remainder_minus);
  assign bit_a = quotient_prev ? ~negative_a : (negative_a | zero_a);
  assign difference_kept_a = subtract(remainder_plus, remainder_minus, divisor);
  assign difference_flipped_a = subtract(remainder_minus, remainder_plus, divisor);
  assign {plus_a, minus_a} = negative_a ? difference_flipped_a : difference_kept_a;

  // --------------------------------------------------------------------------
  // Second half step
  // --------------------------------------------------------------------------

  logic                negative_b;
  logic                zero_b;
  logic                bit_b;
  logic [DIGITS-1:0]   divisor_half;
  logic [2*DIGITS-1:0] difference_kept_b;
  logic [2*DIGITS-1:0] difference_flipped_b;
  logic [DIGITS-1:0]   plus_b;
  logic [DIGITS-1:0]   minus_b;

  assign divisor_half = divisor >> 1;
  assign negative_b = plus_a < minus_a;
  assign zero_b = ~|(plus_a | minus_a);
  assign bit_b = bit_a ? ~negative_b : (negative_b | zero_b);
  assign difference_kept_b = subtract(plus_a, minus_a, divisor_half);
  assign difference_flipped_b = subtract(minus_a, plus_a, divisor_half);
  assign {plus_b, minus_b} = negative_b ? difference_flipped_b : difference_kept_b;

  // --------------------------------------------------------------------------
  // Share from quotient and remainder
  // --------------------------------------------------------------------------

  // A division that leaves no remainder passes through a zero partial
  // remainder at some step, so a sticky flag stands in for the final
  // correction of the remainder.
  logic                remainder_nonzero;
  logic                round_up;
  logic [10:0]         words_base;
  logic [11:0]         words_next;
  logic [6:0]          share_words_base;
  logic [6:0]          share_words_next;
  logic [6:0]          share_words;

  assign remainder_nonzero = ~(zero_seen | zero_a);
  assign words_base = quotient_bits[12:2];
  assign words_next = {1'b0, words_base} + 12'd1;
  assign round_up = quotient_bits[1] | quotient_bits[0] | bit_a | remainder_nonzero;

  always_comb begin
    if (words_base >= 11'd64) begin
      share_words_base = 7'd64;
    end else if (words_base < 11'd8) begin
      share_words_base = 7'd8;
    end else begin
      share_words_base = words_base[6:0];
    end
    if (words_next >= 12'd64) begin
      share_words_next = 7'd64;
    end else if (words_next < 12'd8) begin
      share_words_next = 7'd8;
    end else begin
      share_words_next = words_next[6:0];
    end
  end

  assign share_words = round_up ? share_words_next : share_words_base;

  // --------------------------------------------------------------------------
  // Division steps
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      remainder_plus <= '0;
      remainder_minus <= '0;
      divisor <= '0;
      quotient_prev <= 1'b0;
      quotient_bits <= '0;
      zero_seen <= 1'b0;
      work_record <= '0;
      work_bundle <= '0;
      work_start <= '0;
      work_length <= '0;
    end else if (accept && links != 7'd0) begin
      busy <= 1'b1;
      step <= '0;
      remainder_plus <= DIGITS'(packet_length);
      remainder_minus <= '0;
      divisor <= DIGITS'(links) << 13;
      quotient_prev <= 1'b1;
      quotient_bits <= '0;
      zero_seen <= 1'b0;
      work_record <= packet_record;
      work_bundle <= packet_bundle;
      work_start <= packet_start;
      work_length <= packet_length;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (busy && step != 3'(LAST_STEP)) begin
      step <= step + 3'd1;
      remainder_plus <= plus_b;
      remainder_minus <= minus_b;
      divisor <= divisor >> 2;
      quotient_prev <= bit_b;
      quotient_bits <= {quotient_bits[10:0], bit_a, bit_b};
      zero_seen <= zero_seen | zero_a | zero_b;
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_valid <= 1'b0;
      share_record <= '0;
      share_bundle <= '0;
      share_start <= '0;
      share_length <= '0;
      share_bytes <= '0;
    end else if (finish) begin
      share_valid <= 1'b1;
      share_record <= work_record;
      share_bundle <= work_bundle;
      share_start <= work_start;
      share_length <= work_length;
      share_bytes <= share_words;
    end else if (share_ready) begin
      share_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Packets with no active link
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_done_valid <= 1'b0;
      cut_done_record <= '0;
      ev_nolink_valid <= 1'b0;
      ev_nolink_bundle <= '0;
    end else begin
      cut_done_valid <= accept & (links == 7'd0);
      cut_done_record <= packet_record;
      ev_nolink_valid <= accept & (links == 7'd0);
      ev_nolink_bundle <= packet_bundle;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic top_borrow_a;
  logic top_borrow_b;

  assign top_borrow_a = negative_a
    ? (remainder_plus[DIGITS-1] | (~remainder_minus[DIGITS-1] & divisor[DIGITS-1]))
    : (remainder_minus[DIGITS-1] | (~remainder_plus[DIGITS-1] & divisor[DIGITS-1]));
  assign top_borrow_b = negative_b
    ? (plus_a[DIGITS-1] | (~minus_a[DIGITS-1] & divisor_half[DIGITS-1]))
    : (minus_a[DIGITS-1] | (~plus_a[DIGITS-1] & divisor_half[DIGITS-1]));

  digit_encoding : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    busy |-> (remainder_plus & remainder_minus) == '0);

  no_top_borrow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    busy && step != 3'(LAST_STEP) |-> !top_borrow_a && !top_borrow_b);

  share_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    share_valid && !share_ready |=> share_valid && $stable(share_bytes));

endmodule
