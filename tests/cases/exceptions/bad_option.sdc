# ==============================================================================
# bad_option.sdc  Test input: a misspelt option of a false path
# ==============================================================================

create_clock -name clk_core -period 7.8125 [get_ports clk_core]

set_false_path -hold -form [get_clocks clk_core] -to [get_clocks clk_core]
