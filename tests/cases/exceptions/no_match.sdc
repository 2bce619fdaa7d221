# ==============================================================================
# no_match.sdc  Test input: a false path that matches no path
# ==============================================================================

create_clock -name clk_core -period 7.8125 [get_ports clk_core]

# The read data flops of the test layout have nothing on their D pins, so no
# path runs between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_core]
