// ============================================================================
// duty_probe.sv : enable duty of every clock gate
// ============================================================================

// The first probe to finish opens the file, so that every gate writes to one
// descriptor and a file left by an earlier run is replaced.
package duty_probe_file;

  int handle = 0;

  function automatic int open_once();
    string path;

    if (handle == 0 && $value$plusargs("duty_file=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) $fatal(1, "duty_probe: cannot open %s", path);
    end
    return handle;
  endfunction

endpackage

module duty_probe (
  input logic clk,
  input logic enable
);

  longint unsigned edges;
  longint unsigned enabled_edges;

  initial begin
    edges         = 0;
    enabled_edges = 0;
  end

  // The enable is read as it stood before the edge, as the cell's latch holds
  // it, so that a load condition that changes on the edge counts for the next.
  always @(posedge clk) begin
    edges++;
    if ($sampled(enable) === 1'b1) enabled_edges++;
  end

  final begin
    int file;

    file = duty_probe_file::open_once();
    if (file != 0) begin
      $fdisplay(file, "%m\t%0d\t%0d", edges, enabled_edges);
      $fflush(file);
    end
  end

endmodule

bind clock_gate duty_probe u_duty_probe (
  .clk    (clk),
  .enable (enable)
);
