# Reference clock

# The PLL's reset and div inputs are checked by its Liberty against ref_clk
# (150 ps setup, 100 ps hold), so they need no constraint here.
create_clock -name ref_clk -period 8000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]
