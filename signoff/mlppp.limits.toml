# mlppp: limits from the implementation requirements of the bundle engine

kind = "block"
kit = "ihp-sg13g2"
cells = 200000                     # ceiling: twice the planned 100,000 placed instances

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[power]
corner = "slow_1p08V_125C"         # the targets stand at the slow corner

# Clocks in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.8125                 # 128 MHz
uncertainty_ns = [0.05, 0.234375]  # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_axil"]
modes = ["func"]
period_ns = 15.625                 # 64 MHz, divided from the core clock
uncertainty_ns = [0.05, 0.46875]

[[timing.clock]]
name = ["clk_fr"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous
uncertainty_ns = [0.05, 0.3]

# Scan shift: all three domains on the scan clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode, from the mean clock arrival at the port registers
[[timing.port]]
name = ["tm_*"]                    # traffic manager, west edge
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["fr_*"]                    # framer, east edge
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["axil_*"]                  # AXI4-Lite, north edge
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained workload, each direction at the framer interface's full rate
[[goal]]
figure = "bench_tx_mbps"
min = 6400

[[goal]]
figure = "bench_rx_mbps"
min = 6400

# Transmit buffer read, registered request to data at the fragmenter
[[goal]]
figure = "bench_tx_buffer_read_cycles"
max = 4

# Outline, set at RTL freeze from 62% utilization, 1.5:1, long east-west:
# die 3,436.80 x 2,302.02 um
[[goal]]
figure = "die_area_um2"
max = 7912000
