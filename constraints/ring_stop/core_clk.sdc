# Core clock on the stop's clock pin

create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set port_clock core_clk
