// ============================================================================
// tx_scheduler.sv : deficit round robin over links, descriptor prefetch
// ============================================================================

module tx_scheduler #(
  parameter int LINKS = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LINKS*2-1:0] cfg_link_class,
  input  logic [LINKS-1:0]   queue_ready,

  output logic               dequeue_valid,
  output logic [5:0]         dequeue_link,
  input  logic               dequeued_valid,
  input  logic [5:0]         dequeued_link,
  input  logic [28:0]        dequeued_descriptor,

  output logic               descriptor_valid,
  input  logic               descriptor_ready,
  output logic [5:0]         descriptor_link,
  output logic [28:0]        descriptor_data
);

  // lowest set bit of a byte
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_of_eight = 3'(index);
      end
    end
  endfunction

  // lowest set bit of 64, by bytes
  function automatic logic [5:0] lowest_of_64(input logic [63:0] bits);
    logic [7:0] byte_any;
    logic [2:0] byte_lowest [8];
    logic [2:0] byte_index;
    for (int group = 0; group < 8; group++) begin
      byte_any[group]    = |bits[8*group +: 8];
      byte_lowest[group] = lowest_of_eight(bits[8*group +: 8]);
    end
    byte_index   = lowest_of_eight(byte_any);
    lowest_of_64 = {byte_index, byte_lowest[byte_index]};
  endfunction

  // 512 bytes times two to the class
  function automatic logic [12:0] quantum(input logic [1:0] rate_class);
    quantum = 13'd512 << rate_class;
  endfunction

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic [63:0] ready;
  logic [1:0]  link_class   [64];
  logic [8:0]  carried_each [64];
  logic [8:0]  carried      [LINKS];

  logic [5:0]  current;
  logic [13:0] deficit;
  logic        fetching;
  logic        current_ready;
  logic        deficit_positive;

  // links at or above LINKS are never ready
  always_comb begin
    ready = '0;
    for (int link = 0; link < 64; link++) begin
      link_class[link]   = 2'd0;
      carried_each[link] = 9'd0;
    end
    for (int link = 0; link < LINKS; link++) begin
      ready[link]        = queue_ready[link];
      link_class[link]   = cfg_link_class[2*link +: 2];
      carried_each[link] = carried[link];
    end
  end

  assign current_ready    = ready[current];
  assign deficit_positive = ~deficit[13] & (deficit[12:0] != 13'd0);

  // ==========================================================================
  // Next link in the round
  // ==========================================================================

  logic [63:0] after_current;
  logic [63:0] before_current;
  logic        candidate_found;
  logic [5:0]  candidate_link;
  logic        offer_found;
  logic [5:0]  offer_link;
  logic [12:0] offer_deficit;

  always_comb begin
    for (int link = 0; link < 64; link++) begin
      after_current[link]  = ready[link] & (6'(link) > current);
      before_current[link] = ready[link] & (6'(link) < current);
    end
  end

  // Two registered stages: the search, then the new deficit. A decision
  // comes at most every five cycles, and current does not change between,
  // so the offer has settled whenever it is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_found <= 1'b0;
      candidate_link  <= '0;
      offer_found     <= 1'b0;
      offer_link      <= '0;
      offer_deficit   <= '0;
    end else begin
      candidate_found <= |after_current | |before_current;
      candidate_link  <= |after_current ? lowest_of_64(after_current) : lowest_of_64(before_current);
      offer_found     <= candidate_found;
      offer_link      <= candidate_link;
      offer_deficit   <= quantum(link_class[candidate_link]) - 13'(carried_each[candidate_link]);
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic idle;
  logic stay;
  logic move;
  logic renew;

  // stay while the deficit is positive, else move on in the round, else
  // start a new round on the current link when it is the only one ready
  assign idle  = ~descriptor_valid & ~fetching;
  assign stay  = idle & current_ready & deficit_positive;
  assign move  = idle & ~stay & offer_found & ready[offer_link];
  assign renew = idle & ~stay & ~move & current_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_valid <= 1'b0;
      dequeue_link  <= '0;
      fetching      <= 1'b0;
      current       <= 6'd63;
    end else begin
      dequeue_valid <= stay | move | renew;
      dequeue_link  <= move ? offer_link : current;
      if (stay || move || renew) begin
        fetching <= 1'b1;
      end else if (dequeued_valid) begin
        fetching <= 1'b0;
      end
      if (move) begin
        current <= offer_link;
      end
    end
  end

  // the current link's deficit, signed, from -511 to 4096
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deficit <= '0;
    end else if (dequeued_valid) begin
      deficit <= deficit - 14'(dequeued_descriptor[28:19]);
    end else if (move) begin
      deficit <= 14'(offer_deficit);
    end else if (renew) begin
      deficit <= deficit + 14'(quantum(link_class[current]));
    end else if (!fetching && !current_ready) begin
      deficit <= '0;
    end
  end

  // Other links keep the part of a fragment that overdrew their deficit,
  // stored as a magnitude, until their queue runs empty. The store is made
  // one edge after the move to keep the decision off the per-link decode. The
  // offer reads it two edges after the move at the earliest.
  logic       leaving;
  logic [5:0] leaving_link;
  logic [8:0] leaving_overdraw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaving          <= 1'b0;
      leaving_link     <= '0;
      leaving_overdraw <= '0;
    end else begin
      leaving          <= move & current_ready;
      leaving_link     <= current;
      leaving_overdraw <= -deficit[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int link = 0; link < LINKS; link++) begin
        carried[link] <= '0;
      end
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (!ready[link]) begin
          carried[link] <= '0;
        end else if (leaving && leaving_link == 6'(link)) begin
          carried[link] <= leaving_overdraw;
        end
      end
    end
  end

  // ==========================================================================
  // Prefetched descriptor
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      descriptor_link  <= '0;
      descriptor_data  <= '0;
    end else if (dequeued_valid) begin
      descriptor_valid <= 1'b1;
      descriptor_link  <= dequeued_link;
      descriptor_data  <= dequeued_descriptor;
    end else if (descriptor_ready) begin
      descriptor_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_fetch : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dequeued_valid |-> fetching && !descriptor_valid);

  a_offer_other : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    move |-> offer_link != current);

  a_overdraw : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    move && current_ready |-> deficit[13] || deficit == 14'd0);

endmodule
