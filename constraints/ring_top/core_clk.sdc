# Core clock from the PLL

# Create the core clock on the PLL output
# The PLL's Liberty has no arc to clk_out, so the clock starts at the macro's
# output pin. The setup uncertainty holds the PLL's 12 ps of period jitter.
create_clock -name core_clk -period 888.8 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forward the core clock
# The line and management ports are timed against this clock at its pin. The
# tree brings it there at the latency of the registers behind the ports.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -master_clock core_clk \
  -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 8 [get_clocks core_clk_out]

# Budget the scan ports against the mean register arrival
set port_clock core_clk
