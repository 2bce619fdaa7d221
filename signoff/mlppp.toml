# Sign-off configuration of the mlppp block

include = ["signoff/mlppp.limits.toml", "signoff/mlppp.feed.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_axil"]]
patience = 3

[files]
synth = "build/synth/synth.v"
def = "build/place/9_eco.def"
gds = "build/place/handoff/mlppp.gds"

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan port budgets are the project's own: in functional mode a quarter of the
# period of the clock that each port is timed against (the clock of its chain;
# clk_core for scan_en and scan_mode), in shift mode a quarter of the scan
# period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ============================================================================
# Decks
# ============================================================================

# The kit's extra rules run on one core and take over an hour on this die;
# a release run leaves them out at this size too.
[decks]
extra_rules = false

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp", "fr_tx_link[6]", "fr_tx_link[7]"]
reason = "every AXI4-Lite response is OKAY, and link numbers are 6 bits wide, so these outputs are constant by the interface description"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]",
         "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
         "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "registers are word-addressed, and no writable register has a field in these data bits"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_tx_fifo.wr_side_up", "u_tx_fifo.rd_side_up",
        "u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_rx_fifo.wr_side_up", "u_rx_fifo.rd_side_up"]
reason = "Gray pointers and side-up flags of the two asynchronous FIFOs, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_fr.stable"]
reason = "core reset seen in the framer domain, into the two-flop synchronizer core_fr_meta and core_fr_open, which holds the core reset until fr_rx_ready has closed"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.storage*", "u_rx_fifo.storage*"]
reason = "FIFO words, which no reset clears, written only ahead of the synchronized read pointer and read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n", "rst_fr_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axil_n", "rst_fr_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds the resets inactive while it shifts"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# ============================================================================
# Hand-off views
# ============================================================================

# Each text view committed in views/ equals the one that make views builds
# from the last layout stage.
[[rebuilt]]
committed = "views/mlppp.lef"
built = "build/place/handoff/mlppp.lef"

[[rebuilt]]
committed = "views/mlppp_*.lib"
built = "build/place/handoff/mlppp_*.lib"

[[rebuilt]]
committed = "views/func.sdc"
built = "build/place/handoff/func.sdc"

[[rebuilt]]
committed = "views/shift.sdc"
built = "build/place/handoff/shift.sdc"

[[rebuilt]]
committed = "views/mlppp_scan.txt"
built = "build/place/handoff/mlppp_scan.txt"

# ============================================================================
# Goals
# ============================================================================

# Power target of release 1.2: the workload run in functional mode at the
# slow corner, over the whole run, as the power check measures it
[[goal]]
figure = "power_mw"
max = 115
