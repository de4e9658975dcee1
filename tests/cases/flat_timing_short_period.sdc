# fails: flat setup:
# functional constraints with the clock at 2.5 GHz
source constraints/pcc_top_func.sdc
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
