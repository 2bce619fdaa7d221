# ==============================================================================
# shift.sdc  Scan shift mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

set scan_period 40.0

# ==============================================================================
# Clocks
# ==============================================================================

# The tester drives one 25 MHz scan clock on all three clock pins, so every
# register of the block shifts on the same clock.
create_clock -name clk_scan -period $scan_period [get_ports {clk_core clk_axil clk_fr}]

set_clock_uncertainty -setup 1.2  [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ==============================================================================
# Mode
# ==============================================================================

# Shift mode holds both test inputs high. scan_mode bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_mode]

set scan_selects {}
foreach flop [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *] {
  lappend scan_selects [get_pins [get_full_name $flop]/SCE]
}
if {[llength $scan_selects] == 0} {
  error "shift.sdc: no scan flops in the design"
}

# scan_en opens every clock gate and selects the scan data pins. It is held
# at the scan flops' select pins only, so that its tree to the clock gates is
# timed from the port, as the tester lowers it between shift and capture.
set_case_analysis 1 $scan_selects

# ==============================================================================
# Drivers, loads, limits and derates
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# clk_scan
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set scan_delay   [expr {$scan_period / 4}]

set scan_outside [at_mean_arrival clk_scan]
set_input_delay  {*}$scan_outside -max $scan_delay $scan_inputs
set_input_delay  {*}$scan_outside -min 0           $scan_inputs
set_output_delay {*}$scan_outside -max $scan_delay $scan_outputs
set_output_delay {*}$scan_outside -min 0           $scan_outputs

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The port registers shift with the rest of the chain, so the functional
# ports keep the same quarter-period budget as the scan ports.
set other_inputs  [get_ports {tm_tx_tdata* tm_tx_tkeep* tm_tx_tlast tm_tx_tuser* tm_tx_tvalid tm_rx_tready
                              fr_tx_ready fr_rx_data* fr_rx_keep* fr_rx_sof fr_rx_eof fr_rx_link* fr_rx_valid
                              axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready
                              axil_araddr* axil_arvalid axil_rready}]
set other_outputs [get_ports {tm_tx_tready tm_rx_tdata* tm_rx_tkeep* tm_rx_tlast tm_rx_tuser* tm_rx_tvalid
                              fr_rx_ready fr_tx_data* fr_tx_keep* fr_tx_sof fr_tx_eof fr_tx_link* fr_tx_valid
                              axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata*
                              axil_rresp* axil_rvalid}]

set_input_delay  {*}$scan_outside -max $scan_delay $other_inputs
set_input_delay  {*}$scan_outside -min 0           $other_inputs
set_output_delay {*}$scan_outside -max $scan_delay $other_outputs
set_output_delay {*}$scan_outside -min 0           $other_outputs

# ==============================================================================
# Resets
# ==============================================================================

# The tester holds the resets inactive while it shifts. With scan_mode high
# they reach the registers directly, so each is bounded to one scan period,
# and hold is skipped because they change with no relation to the scan clock.
set resets [get_ports {rst_core_n rst_axil_n rst_fr_n}]
set_max_delay -ignore_clock_latency $scan_period -from $resets
set_false_path -hold -from $resets
