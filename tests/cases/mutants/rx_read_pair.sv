// ============================================================================
// rx_read_pair.sv : receive reassembler and buffer, wired as in the top
// ============================================================================

module rx_read_pair (
  input  logic clk, rst_n, scan_en,
  input  logic [16*14-1:0] cfg_mrru,

  // complete head packets and slot records, from and to the resequencer
  input  logic release_valid, output logic release_ready,
  input  logic [3:0] release_bundle, input logic [5:0] release_slot, input logic [6:0] release_count,
  output logic advance_valid, output logic [3:0] advance_bundle, output logic [6:0] advance_count,
  output logic slot_read_valid, input logic slot_read_ready,
  output logic [3:0] slot_read_bundle, output logic [5:0] slot_read_index,
  input  logic slot_data_valid, input logic [31:0] slot_data,
  input  logic discard_valid, output logic discard_ready,
  input  logic [3:0] discard_bundle, input logic [5:0] discard_slot, output logic free_pending,
  output logic release_free_valid, output logic [5:0] release_free_count, output logic [3:0] release_free_bundle,

  // chunks and payload writes, from and to the parser
  output logic chunk_alloc_valid, input logic chunk_alloc_ready, output logic [7:0] chunk_alloc_id,
  input  logic drop_free_valid, output logic drop_free_ready,
  input  logic [7:0] drop_free_first, drop_free_last, input logic [5:0] drop_free_count,
  input  logic write_valid, output logic write_ready,
  input  logic [10:0] write_addr, input logic [63:0] write_data,
  output logic [8:0] pool_free,

  // traffic manager and events
  output logic [63:0] tm_rx_tdata, output logic [7:0] tm_rx_tkeep,
  output logic tm_rx_tlast, output logic [3:0] tm_rx_tuser,
  output logic tm_rx_tvalid, input logic tm_rx_tready,
  output logic ev_packet_valid, ev_drop_mrru_valid, ev_discard_valid,
  output logic [3:0] ev_packet_bundle, ev_drop_mrru_bundle, ev_discard_bundle
);

  // the nets between the two, which the top does not take out
  logic        read_valid;
  logic [10:0] read_addr;
  logic        read_data_valid;
  logic [63:0] read_data;
  logic        chunk_next_valid;
  logic [7:0]  chunk_next_from;
  logic [7:0]  chunk_next_id;
  logic [7:0]  release_free_first;
  logic [7:0]  release_free_last;

  rx_reassembler u_rx_reassembler (.*);

  rx_buffer u_rx_buffer (.*);

endmodule
