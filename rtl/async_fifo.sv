// ============================================================================
// async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 82,
  parameter int DEPTH = 32
) (
  input  logic                       scan_en,

  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic                       wr_valid,
  output logic                       wr_ready,
  input  logic [WIDTH-1:0]           wr_data,
  output logic [$clog2(DEPTH+1)-1:0] wr_free,
  output logic                       wr_open,

  input  logic                       rd_clk,
  input  logic                       rd_rst_n,
  output logic                       rd_valid,
  input  logic                       rd_ready,
  output logic [WIDTH-1:0]           rd_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;
  localparam int FREE_BITS = $clog2(DEPTH + 1);

  // Packed, one word per entry, so that each entry is a plain register
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic                 wr_side_up;
  logic                 rd_side_up_sync;
  logic                 push;
  logic [PTR_BITS-1:0]  wr_bin;
  logic [PTR_BITS-1:0]  wr_bin_next;
  logic [PTR_BITS-1:0]  wr_gray;
  logic [PTR_BITS-1:0]  rd_gray_sync;
  logic [PTR_BITS-1:0]  rd_bin_sync;
  logic [PTR_BITS-1:0]  rd_bin_wr;
  logic [PTR_BITS-1:0]  wr_used_next;
  logic [FREE_BITS-1:0] wr_free_next;

  logic                 rd_side_up;
  logic                 wr_side_up_sync;
  logic                 rd_open;
  logic                 pop;
  logic                 out_valid;
  logic [PTR_BITS-1:0]  rd_bin;
  logic [PTR_BITS-1:0]  rd_bin_next;
  logic [PTR_BITS-1:0]  rd_gray;
  logic [PTR_BITS-1:0]  wr_gray_sync;
  logic [PTR_BITS-1:0]  wr_bin_sync;
  logic [PTR_BITS-1:0]  wr_bin_rd;

  // ==========================================================================
  // Write side
  // ==========================================================================

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_side_up <= 1'b0;
    end else begin
      wr_side_up <= 1'b1;
    end
  end

  sync_bit u_rd_side_up_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_side_up),
    .q     (rd_side_up_sync)
  );

  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_rd_gray_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );
  end

  // read pointer in binary
  always_comb begin
    for (int index = 0; index < PTR_BITS; index++) begin
      rd_bin_sync[index] = ^(rd_gray_sync >> index);
    end
  end

  // The decoded pointer is registered, so it lags the up flag of the read side
  // by a cycle. A pointer that jumps to zero at a read-side reset is therefore
  // never used before wr_open has fallen.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_bin_wr <= '0;
    end else begin
      rd_bin_wr <= rd_bin_sync;
    end
  end

  // handshake and free entries. wr_open is low while either side is in
  // reset or has not yet seen the other leave it.
  assign wr_open      = wr_side_up & rd_side_up_sync;
  assign wr_ready     = wr_open & (wr_free != '0);
  assign push         = wr_valid & wr_ready;
  assign wr_bin_next  = wr_bin + PTR_BITS'(push);
  assign wr_used_next = wr_bin_next - rd_bin_wr;
  assign wr_free_next = FREE_BITS'(DEPTH) - FREE_BITS'(wr_used_next);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_free <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      wr_free <= wr_open ? wr_free_next : '0;
    end
  end

  // The storage has no reset. Either side's reset reaches the other side
  // only through a synchronizer, so the read side can still pop for two or
  // three of its edges after the write side has been reset, and it must
  // then find the words intact. The read side never pops an entry that has
  // not been written since both sides left reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = push & (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(entry));

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        storage[entry] <= wr_data;
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_side_up <= 1'b0;
    end else begin
      rd_side_up <= 1'b1;
    end
  end

  sync_bit u_wr_side_up_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_side_up),
    .q     (wr_side_up_sync)
  );

  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_wr_gray_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );
  end

  // write pointer in binary
  always_comb begin
    for (int index = 0; index < PTR_BITS; index++) begin
      wr_bin_sync[index] = ^(wr_gray_sync >> index);
    end
  end

  // registered for the same reason as rd_bin_wr
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_bin_rd <= '0;
    end else begin
      wr_bin_rd <= wr_bin_sync;
    end
  end

  // output register
  assign rd_open     = rd_side_up & wr_side_up_sync;
  assign rd_valid    = rd_open & out_valid;
  assign pop         = rd_open & (wr_bin_rd != rd_bin) & (~out_valid | rd_ready);
  assign rd_bin_next = rd_bin + PTR_BITS'(pop);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      out_valid <= 1'b0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      if (pop) begin
        out_valid <= 1'b1;
      end else if (rd_valid & rd_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
    end else if (pop) begin
      rd_data <= storage[rd_bin[ADDR_BITS-1:0]];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // An entry changes only when it is written. One cleared while the read
  // side is open can be taken by a pop in the middle of the clear.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_held
    entry_held : assert property (
      @(posedge wr_clk)
      $past(rd_open) === 1'b1 && $past(push && wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(entry)) !== 1'b1
      |-> storage[entry] === $past(storage[entry])
    ) else $error("FIFO entry %0d changed under the open read side", entry);
  end

endmodule
