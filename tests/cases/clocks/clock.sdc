# Test constraints: the core clock alone
create_clock -name clk_core -period 7.8125 [get_ports clk_core]
