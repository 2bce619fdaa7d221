// ============================================================================
// tx_buffer.sv : transmit buffer banks, write queues, read monitor
// ============================================================================

module tx_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        payload_write_valid,
  output logic        payload_write_ready,
  input  logic [10:0] payload_write_addr,
  input  logic [63:0] payload_write_data,

  input  logic        header_write_valid,
  output logic        header_write_ready,
  input  logic [7:0]  header_write_slot,
  input  logic [63:0] header_write_data,

  input  logic        read_valid,
  input  logic [10:0] read_addr,
  output logic        read_data_valid,
  output logic [63:0] read_data,
  input  logic        read_capture,

  output logic [7:0]  stat_read_latency_max,
  input  logic        stat_read_latency_clear
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STAMP_DEPTH = 8;

  // ==========================================================================
  // Write queues
  // ==========================================================================

  // Both queues shift toward entry 0, so the head needs no pointer
  // multiplexer in front of the bank arbitration
  logic [7:0]  header_slot  [QUEUE_DEPTH];
  logic [63:0] header_data  [QUEUE_DEPTH];
  logic [2:0]  header_count;
  logic        header_push;
  logic        header_pop;

  logic [10:0] payload_addr [QUEUE_DEPTH];
  logic [63:0] payload_data [QUEUE_DEPTH];
  logic [2:0]  payload_count;
  logic        payload_push;
  logic        payload_pop;

  // header queue
  assign header_write_ready = header_count != 3'(QUEUE_DEPTH);
  assign header_push        = header_write_valid & header_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        header_slot[entry] <= '0;
        header_data[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (header_push && 3'(entry) == header_count - 3'(header_pop)) begin
          header_slot[entry] <= header_write_slot;
          header_data[entry] <= header_write_data;
        end else if (header_pop && entry < QUEUE_DEPTH - 1) begin
          header_slot[entry] <= header_slot[entry + 1];
          header_data[entry] <= header_data[entry + 1];
        end
      end
      header_count <= header_count + 3'(header_push) - 3'(header_pop);
    end
  end

  // payload queue
  assign payload_write_ready = payload_count != 3'(QUEUE_DEPTH);
  assign payload_push        = payload_write_valid & payload_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_count <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        payload_addr[entry] <= '0;
        payload_data[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (payload_push && 3'(entry) == payload_count - 3'(payload_pop)) begin
          payload_addr[entry] <= payload_write_addr;
          payload_data[entry] <= payload_write_data;
        end else if (payload_pop && entry < QUEUE_DEPTH - 1) begin
          payload_addr[entry] <= payload_addr[entry + 1];
          payload_data[entry] <= payload_data[entry + 1];
        end
      end
      payload_count <= payload_count + 3'(payload_push) - 3'(payload_pop);
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  logic [3:0]  bank_read;
  logic [3:0]  bank_header;
  logic [3:0]  bank_payload;
  logic [3:0]  bank_request;
  logic [8:0]  bank_addr  [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];

  // The read takes its bank first, then a header write, then a payload write
  for (genvar bank = 0; bank < 4; bank++) begin : g_arbiter
    assign bank_read[bank]    = read_valid & (read_addr[1:0] == 2'(bank));
    assign bank_header[bank]  = (header_count != 3'd0) & (header_slot[0][1:0] == 2'(bank)) & ~bank_read[bank];
    assign bank_payload[bank] = (payload_count != 3'd0) & (payload_addr[0][1:0] == 2'(bank)) & ~bank_read[bank] & ~bank_header[bank];
    assign bank_request[bank] = bank_read[bank] | bank_header[bank] | bank_payload[bank];
    assign bank_addr[bank]    = bank_read[bank] ? read_addr[10:2] : bank_header[bank] ? {3'b000, header_slot[0][7:2]} : payload_addr[0][10:2];
    assign bank_wdata[bank]   = bank_header[bank] ? header_data[0] : payload_data[0];
  end

  assign header_pop  = |bank_header;
  assign payload_pop = |bank_payload;

  // ==========================================================================
  // Banks
  // ==========================================================================

  sram_512x64 u_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request[0]),
    .write   (~bank_read[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  sram_512x64 u_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request[1]),
    .write   (~bank_read[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  sram_512x64 u_bank2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request[2]),
    .write   (~bank_read[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata[2]),
    .rdata   (bank_rdata[2])
  );

  sram_512x64 u_bank3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request[3]),
    .write   (~bank_read[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata[3]),
    .rdata   (bank_rdata[3])
  );

  // ==========================================================================
  // Bank multiplexer
  // ==========================================================================

  logic       read_at_macro;
  logic [1:0] read_bank_at_macro;
  logic       read_at_wrapper;
  logic [1:0] read_bank_at_wrapper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_macro        <= 1'b0;
      read_bank_at_macro   <= '0;
      read_at_wrapper      <= 1'b0;
      read_bank_at_wrapper <= '0;
      read_data_valid      <= 1'b0;
      read_data            <= '0;
    end else begin
      read_at_macro        <= read_valid;
      read_bank_at_macro   <= read_addr[1:0];
      read_at_wrapper      <= read_at_macro;
      read_bank_at_wrapper <= read_bank_at_macro;
      read_data_valid      <= read_at_wrapper;
      if (read_at_wrapper) begin
        read_data <= bank_rdata[read_bank_at_wrapper];
      end
    end
  end

  // ==========================================================================
  // Read latency monitor
  // ==========================================================================

  logic [7:0] cycle;
  logic [7:0] stamp [STAMP_DEPTH];
  logic [2:0] stamp_first;
  logic [2:0] stamp_next;
  logic [3:0] stamp_count;
  logic [7:0] latency;

  assign latency = cycle - stamp[stamp_first];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle       <= '0;
      stamp_first <= '0;
      stamp_next  <= '0;
      stamp_count <= '0;
      for (int entry = 0; entry < STAMP_DEPTH; entry++) begin
        stamp[entry] <= '0;
      end
    end else begin
      cycle <= cycle + 8'd1;
      if (read_valid) begin
        stamp[stamp_next] <= cycle;
        stamp_next        <= stamp_next + 3'd1;
      end
      if (read_capture) begin
        stamp_first <= stamp_first + 3'd1;
      end
      stamp_count <= stamp_count + 4'(read_valid) - 4'(read_capture);
    end
  end

  // A clear in the cycle of a capture keeps that capture's latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_read_latency_max <= '0;
    end else if (stat_read_latency_clear) begin
      stat_read_latency_max <= read_capture ? latency : 8'd0;
    end else if (read_capture && latency > stat_read_latency_max) begin
      stat_read_latency_max <= latency;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_stamp_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_valid |-> (stamp_count != 4'(STAMP_DEPTH)) || read_capture);

  a_capture_stamped : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_capture |-> stamp_count != 4'd0);

endmodule
