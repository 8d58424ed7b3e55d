# Scan clock on the stop's clock pin

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set port_clock scan_clk
