// ============================================================================
// rx_buffer.sv : receive chunk banks, free list and chunk links
// ============================================================================

module rx_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // allocation
  output logic        chunk_alloc_valid,
  input  logic        chunk_alloc_ready,
  output logic [7:0]  chunk_alloc_id,

  // chains of dropped fragments
  input  logic        drop_free_valid,
  output logic        drop_free_ready,
  input  logic [7:0]  drop_free_first,
  input  logic [7:0]  drop_free_last,
  input  logic [5:0]  drop_free_count,

  // chunks returned after release or discard
  input  logic        release_free_valid,
  input  logic [7:0]  release_free_first,
  input  logic [7:0]  release_free_last,
  input  logic [5:0]  release_free_count,

  // chunk links
  input  logic        chunk_next_valid,
  input  logic [7:0]  chunk_next_from,
  output logic [7:0]  chunk_next_id,

  // payload writes
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [10:0] write_addr,
  input  logic [63:0] write_data,

  // reads
  input  logic        read_valid,
  input  logic [10:0] read_addr,
  output logic        read_data_valid,
  output logic [63:0] read_data,

  output logic [8:0]  pool_free
);

  localparam int CHUNKS = 256;

  // ==========================================================================
  // Free list
  // ==========================================================================

  // The free list is a linked list through the chunk links. Chunks taken one
  // after another from its head are therefore already linked in order, and
  // appending at the tail also links the last chunk taken while the list was
  // empty to the next one to be taken. A fragment's chain needs no writes.
  logic [7:0] next_chunk [CHUNKS];
  logic [7:0] head;
  logic [7:0] tail;
  logic [8:0] count;
  logic       take;
  logic       append;
  logic [7:0] append_first;
  logic [7:0] append_last;
  logic [5:0] append_count;

  assign chunk_alloc_valid = count != 9'd0;
  assign chunk_alloc_id    = head;
  assign take              = chunk_alloc_valid & chunk_alloc_ready;
  assign pool_free         = count;

  // release returns first, drops wait
  assign drop_free_ready = ~release_free_valid;
  assign append          = release_free_valid | drop_free_valid;
  assign append_first    = release_free_valid ? release_free_first : drop_free_first;
  assign append_last     = release_free_valid ? release_free_last : drop_free_last;
  assign append_count    = release_free_valid ? release_free_count : drop_free_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 8'd0;
      tail  <= 8'd255;
      count <= 9'd256;
    end else begin
      if (append & (count == 9'd0 | (take & count == 9'd1))) begin
        head <= append_first;
      end else if (take) begin
        head <= next_chunk[head];
      end
      if (append) begin
        tail <= append_last;
      end
      count <= count - 9'(take) + (append ? 9'(append_count) : 9'd0);
    end
  end

  // Each chunk link has a clock gate of its own. The gate is also open while
  // the reset is asserted, so that a simulation that starts in reset still
  // loads the reset values at a clock edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    logic link_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((append & tail == 8'(chunk)) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_chunk[chunk] <= 8'(chunk + 1);
      end else if (append & tail == 8'(chunk)) begin
        next_chunk[chunk] <= append_first;
      end
    end
  end

  // link lookup for the reassembler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_next_id <= 8'd0;
    end else if (chunk_next_valid) begin
      chunk_next_id <= next_chunk[chunk_next_from];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0]  bank_request;
  logic [3:0]  bank_write;
  logic [8:0]  bank_addr [4];
  logic [63:0] bank_rdata [4];
  logic [1:0]  read_bank_1;
  logic [1:0]  read_bank_2;
  logic        read_valid_1;
  logic        read_valid_2;

  // a read takes its bank first
  assign write_ready = ~(read_valid & read_addr[1:0] == write_addr[1:0]);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_request[bank] = 1'b0;
      bank_write[bank]   = 1'b0;
      bank_addr[bank]    = write_addr[10:2];
      if (read_valid & read_addr[1:0] == 2'(bank)) begin
        bank_request[bank] = 1'b1;
        bank_addr[bank]    = read_addr[10:2];
      end else if (write_valid & write_addr[1:0] == 2'(bank)) begin
        bank_request[bank] = 1'b1;
        bank_write[bank]   = 1'b1;
      end
    end
  end

  sram_512x64 u_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request[0]),
    .write   (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_data),
    .rdata   (bank_rdata[0])
  );

  sram_512x64 u_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request[1]),
    .write   (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_data),
    .rdata   (bank_rdata[1])
  );

  sram_512x64 u_bank2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request[2]),
    .write   (bank_write[2]),
    .addr    (bank_addr[2]),
    .wdata   (write_data),
    .rdata   (bank_rdata[2])
  );

  sram_512x64 u_bank3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request[3]),
    .write   (bank_write[3]),
    .addr    (bank_addr[3]),
    .wdata   (write_data),
    .rdata   (bank_rdata[3])
  );

  // bank multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1    <= 1'b0;
      read_valid_2    <= 1'b0;
      read_bank_1     <= 2'd0;
      read_bank_2     <= 2'd0;
      read_data_valid <= 1'b0;
      read_data       <= '0;
    end else begin
      read_valid_1    <= read_valid;
      read_valid_2    <= read_valid_1;
      read_bank_1     <= read_addr[1:0];
      read_bank_2     <= read_bank_1;
      read_data_valid <= read_valid_2;
      if (read_valid_2) begin
        read_data <= bank_rdata[read_bank_2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= 9'd256)
    else $error("receive pool holds more than 256 chunks");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) chunk_alloc_ready |-> chunk_alloc_valid)
    else $error("chunk taken from an empty pool");

endmodule
