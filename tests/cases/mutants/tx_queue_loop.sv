// ============================================================================
// tx_queue_loop.sv : transmit balancer, link queues and scheduler, as in the top
// ============================================================================

module tx_queue_loop #(
  parameter int LINKS = 24
) (
  input  logic clk, rst_n,
  input  logic [LINKS-1:0] cfg_link_enable, input logic [LINKS*4-1:0] cfg_link_bundle,
  input  logic [111:0] cfg_bundle_links, input logic [LINKS*2-1:0] cfg_link_class,

  // packet shares from the divider
  input  logic share_valid, output logic share_ready,
  input  logic [5:0] share_record, input logic [3:0] share_bundle, input logic [10:0] share_start,
  input  logic [13:0] share_length, input logic [9:3] share_bytes,

  // headers, records and drains
  output logic header_write_valid, input logic header_write_ready,
  output logic [7:0] header_write_slot, output logic [63:0] header_write_data,
  output logic fragment_add_valid, output logic [5:0] fragment_add_record,
  output logic cut_done_valid, output logic [5:0] cut_done_record,
  input  logic fragment_done_valid, input logic [5:0] fragment_done_link, input logic [3:0] fragment_done_bundle,
  input  logic [9:0] fragment_done_bytes, input logic [7:0] fragment_done_slot,
  output logic ev_nolink_valid, output logic [3:0] ev_nolink_bundle,

  // descriptors to the fragmenter
  output logic descriptor_valid, input logic descriptor_ready,
  output logic [5:0] descriptor_link, output logic [28:0] descriptor_data
);

  // the nets between the three, which the top does not take out
  logic             enqueue_valid;
  logic [5:0]       enqueue_link;
  logic [31:0]      enqueue_descriptor;
  logic [LINKS-1:0] queue_full;
  logic [LINKS-1:0] queue_ready;
  logic             dequeue_valid;
  logic [5:0]       dequeue_link;
  logic             dequeued_valid;
  logic [5:0]       dequeued_link;
  logic [28:0]      dequeued_descriptor;

  tx_balancer #(.LINKS (LINKS)) u_tx_balancer (.*);

  tx_link_queues #(.LINKS (LINKS)) u_tx_link_queues (.*);

  tx_scheduler #(.LINKS (LINKS)) u_tx_scheduler (.*);

endmodule
