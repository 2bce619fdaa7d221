# ==============================================================================
# block.sdc  Stand-in constraints view of the release test
# ==============================================================================

create_clock -name clk_core -period 7.8125 [get_ports {clk_core}]
