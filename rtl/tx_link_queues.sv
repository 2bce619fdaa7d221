// ============================================================================
// tx_link_queues.sv : per-link descriptor queues on two macros
// ============================================================================

module tx_link_queues #(
  parameter int LINKS = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enqueue_valid,
  input  logic [5:0]       enqueue_link,
  input  logic [31:0]      enqueue_descriptor,
  output logic [LINKS-1:0] queue_full,
  output logic [LINKS-1:0] queue_ready,

  input  logic             dequeue_valid,
  input  logic [5:0]       dequeue_link,
  output logic             dequeued_valid,
  output logic [5:0]       dequeued_link,
  output logic [28:0]      dequeued_descriptor
);

  localparam int POSTED = 4;

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  // Each pointer carries a wrap bit above its 4-bit index. Tail counts
  // enqueues, posted or written, so the queue is full from the sixteenth one.
  // Written trails tail until the posted write reaches the macro. Head moves
  // one edge after the macro takes the read, to keep the decode of the
  // scheduler's request off the pointer update. The scheduler asks at most
  // every fifth cycle, so a ready flag one cycle late is never used.
  logic [4:0] tail    [LINKS];
  logic [4:0] written [LINKS];
  logic [4:0] head    [LINKS];

  logic [1:0] commit;
  logic [4:0] commit_link [2];
  logic       read_sent;
  logic [5:0] read_sent_link;

  // A link whose read has reached the macro is no longer full, although its
  // head moves only at the next edge
  for (genvar link = 0; link < LINKS; link++) begin : g_status
    assign queue_full[link]  = (tail[link][4] != head[link][4]) & (tail[link][3:0] == head[link][3:0]) & ~(read_sent & (read_sent_link == 6'(link)));
    assign queue_ready[link] = written[link] != head[link];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int link = 0; link < LINKS; link++) begin
        tail[link]    <= '0;
        written[link] <= '0;
        head[link]    <= '0;
      end
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (enqueue_valid && enqueue_link == 6'(link)) begin
          tail[link] <= tail[link] + 5'd1;
        end
        if (commit[link / 32] && commit_link[link / 32] == 5'(link % 32)) begin
          written[link] <= written[link] + 5'd1;
        end
        if (read_sent && read_sent_link == 6'(link)) begin
          head[link] <= head[link] + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Posted writes
  // ==========================================================================

  logic [1:0][POSTED-1:0][8:0] post_addr;
  logic [31:0] post_data  [2][POSTED];
  logic [1:0]  post_first [2];
  logic [1:0]  post_next  [2];
  logic [2:0]  post_count [2];
  logic [8:0]  enqueue_addr;

  logic [1:0]  macro_read;
  logic [8:0]  macro_addr  [2];
  logic [31:0] macro_wdata [2];
  logic [28:0] macro_rdata [2];

  assign enqueue_addr = {enqueue_link[4:0], tail[enqueue_link][3:0]};

  for (genvar macro = 0; macro < 2; macro++) begin : g_post
    logic push;

    assign push = enqueue_valid & (enqueue_link[5] == 1'(macro));

    // A scheduler read takes the macro first
    assign macro_read[macro]  = dequeue_valid & (dequeue_link[5] == 1'(macro));
    assign commit[macro]      = ~macro_read[macro] & (post_count[macro] != 3'd0);
    assign commit_link[macro] = post_addr[macro][post_first[macro]][8:4];
    assign macro_addr[macro]  = macro_read[macro] ? {dequeue_link[4:0], head[dequeue_link][3:0]} : post_addr[macro][post_first[macro]];
    assign macro_wdata[macro] = post_data[macro][post_first[macro]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        post_first[macro] <= '0;
        post_next[macro]  <= '0;
        post_count[macro] <= '0;
        for (int entry = 0; entry < POSTED; entry++) begin
          post_addr[macro][entry] <= '0;
          post_data[macro][entry] <= '0;
        end
      end else begin
        if (push) begin
          post_addr[macro][post_next[macro]] <= enqueue_addr;
          post_data[macro][post_next[macro]] <= enqueue_descriptor;
          post_next[macro]                   <= post_next[macro] + 2'd1;
        end
        if (commit[macro]) begin
          post_first[macro] <= post_first[macro] + 2'd1;
        end
        post_count[macro] <= post_count[macro] + 3'(push) - 3'(commit[macro]);
      end
    end

    a_post_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      push |-> (post_count[macro] != 3'(POSTED)) || commit[macro]);
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // descriptor bits 31:29 are zero and are not read back
  sram_512x32 #(
    .READ_BITS (29)
  ) u_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (macro_read[0] | commit[0]),
    .write   (~macro_read[0]),
    .addr    (macro_addr[0]),
    .wdata   (macro_wdata[0]),
    .rdata   (macro_rdata[0])
  );

  sram_512x32 #(
    .READ_BITS (29)
  ) u_ram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (macro_read[1] | commit[1]),
    .write   (~macro_read[1]),
    .addr    (macro_addr[1]),
    .wdata   (macro_wdata[1]),
    .rdata   (macro_rdata[1])
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  // the wrapper flops hold the word from the second edge after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent      <= 1'b0;
      read_sent_link <= '0;
      dequeued_valid <= 1'b0;
      dequeued_link  <= '0;
    end else begin
      read_sent      <= dequeue_valid;
      read_sent_link <= dequeue_link;
      dequeued_valid <= read_sent;
      dequeued_link  <= read_sent_link;
    end
  end

  assign dequeued_descriptor = dequeued_link[5] ? macro_rdata[1] : macro_rdata[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_enqueue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    enqueue_valid && int'(enqueue_link) < LINKS |-> !queue_full[enqueue_link]);

  a_dequeue_spaced : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dequeue_valid |-> !read_sent);

  a_dequeue_written : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dequeue_valid |-> int'(dequeue_link) < LINKS && queue_ready[dequeue_link]);

endmodule
