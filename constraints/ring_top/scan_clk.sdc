# Scan shift clock

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Forward the scan clock
# The clock root passes scan_clk to the core tree in shift mode, so
# core_clk_out carries it.
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 8 [get_clocks core_clk_out]

# Budget the ports against the mean register arrival
set port_clock scan_clk
