# ==============================================================================
# func.sdc  Functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_period 7.8125
set axil_period 15.625
set fr_period   10.0

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axil is the core clock divided by two outside the block and arrives phase
# aligned, so it is declared on its own port with the same time zero and is
# timed synchronously against clk_core.
create_clock -name clk_axil -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports clk_axil]

create_clock -name clk_fr -period $fr_period [get_ports clk_fr]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $axil_period}] [get_clocks clk_axil]
set_clock_uncertainty -setup [expr {0.03 * $fr_period}]   [get_clocks clk_fr]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode holds both test inputs low, so the reset synchronizers drive
# the resets and the scan data pins are deselected.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# clk_core
# ==============================================================================

# ------------------------------------------------------------------------------
# Traffic manager (tm_tx_, tm_rx_)
# ------------------------------------------------------------------------------

set tm_inputs  [get_ports {tm_tx_tdata* tm_tx_tkeep* tm_tx_tlast tm_tx_tuser* tm_tx_tvalid tm_rx_tready}]
set tm_outputs [get_ports {tm_tx_tready tm_rx_tdata* tm_rx_tkeep* tm_rx_tlast tm_rx_tuser* tm_rx_tvalid}]
set tm_delay   3.1

set core_outside [at_mean_arrival clk_core]
set_input_delay  {*}$core_outside -max $tm_delay $tm_inputs
set_input_delay  {*}$core_outside -min 0         $tm_inputs
set_output_delay {*}$core_outside -max $tm_delay $tm_outputs
set_output_delay {*}$core_outside -min 0         $tm_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Each chain holds the registers of one clock, and its scan_in and scan_out
# ports are timed against that clock, with a quarter of its period outside
# the block: chain 0 on clk_axil, chains 1 to 13 on clk_core, chains 14 and 15
# on clk_fr (the stitching takes the clocks in name order and gives the core
# clock the chains left over). scan_en and scan_mode reach every chain and are
# timed against clk_core. A chain on another clock than its ports would be a
# crossing to a port, which the sign-off's crossing check refuses.
set scan_inputs  [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set scan_delay   [expr {$core_period / 4}]

set_input_delay  {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay  {*}$core_outside -min 0           $scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_output_delay {*}$core_outside -min 0           $scan_outputs

# ==============================================================================
# clk_axil
# ==============================================================================

# ------------------------------------------------------------------------------
# Register interface (axil_)
# ------------------------------------------------------------------------------

set axil_inputs  [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready
                             axil_araddr* axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata*
                             axil_rresp* axil_rvalid}]
set axil_delay   7.8

set axil_outside [at_mean_arrival clk_axil]
set_input_delay  {*}$axil_outside -max $axil_delay $axil_inputs
set_input_delay  {*}$axil_outside -min 0           $axil_inputs
set_output_delay {*}$axil_outside -max $axil_delay $axil_outputs
set_output_delay {*}$axil_outside -min 0           $axil_outputs

# ------------------------------------------------------------------------------
# Scan ports of chain 0
# ------------------------------------------------------------------------------

set axil_scan_delay [expr {$axil_period / 4}]

set_input_delay  {*}$axil_outside -max $axil_scan_delay [get_ports {scan_in[0]}]
set_input_delay  {*}$axil_outside -min 0                [get_ports {scan_in[0]}]
set_output_delay {*}$axil_outside -max $axil_scan_delay [get_ports {scan_out[0]}]
set_output_delay {*}$axil_outside -min 0                [get_ports {scan_out[0]}]

# ==============================================================================
# clk_fr
# ==============================================================================

# ------------------------------------------------------------------------------
# Framer (fr_tx_, fr_rx_)
# ------------------------------------------------------------------------------

set fr_inputs  [get_ports {fr_tx_ready fr_rx_data* fr_rx_keep* fr_rx_sof fr_rx_eof fr_rx_link* fr_rx_valid}]
set fr_outputs [get_ports {fr_rx_ready fr_tx_data* fr_tx_keep* fr_tx_sof fr_tx_eof fr_tx_link* fr_tx_valid}]
set fr_delay   4.5

set fr_outside [at_mean_arrival clk_fr]
set_input_delay  {*}$fr_outside -max $fr_delay $fr_inputs
set_input_delay  {*}$fr_outside -min 0         $fr_inputs
set_output_delay {*}$fr_outside -max $fr_delay $fr_outputs
set_output_delay {*}$fr_outside -min 0         $fr_outputs

# ------------------------------------------------------------------------------
# Scan ports of chains 14 and 15
# ------------------------------------------------------------------------------

set fr_scan_delay [expr {$fr_period / 4}]

set_input_delay  {*}$fr_outside -max $fr_scan_delay [get_ports {scan_in[14] scan_in[15]}]
set_input_delay  {*}$fr_outside -min 0              [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$fr_outside -max $fr_scan_delay [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$fr_outside -min 0              [get_ports {scan_out[14] scan_out[15]}]

# ==============================================================================
# Crossings between clk_fr and the core clocks
# ==============================================================================

# clk_fr has no phase relation to clk_core. Data crosses only through the two
# asynchronous FIFOs (Gray pointers into two-flop synchronizers, and FIFO words
# that the synchronized pointer qualifies) and through two-flop synchronizers.
# Each crossing path is bounded to one core period, which keeps the skew
# between pointer bits under one cycle of either clock, and hold is not
# checked because the capturing edge can fall anywhere in the launch cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fr] -to [get_clocks clk_core]

# The same bound and reason apply from the core side into the framer domain.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fr]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fr]

# ==============================================================================
# Resets
# ==============================================================================

# The resets are asserted asynchronously and released through a reset
# synchronizer in each domain. Each is bounded to one period of its own clock,
# and hold is skipped because the tester and the chip drive them with no
# relation to any clock edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $axil_period -from [get_ports rst_axil_n]
set_max_delay -ignore_clock_latency $fr_period   -from [get_ports rst_fr_n]
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n rst_fr_n}]
