# Line and management port reference

# Time the ports against core_clk_out at its pin
# The neighbouring blocks launch and capture on the rising edge of
# core_clk_out, so its arrival at the pin starts each budget.
set port_reference [list -clock core_clk_out]

# Use the pin's driver in the flow's two-corner sessions
# With both corners loaded, the latency of core_clk_out at its pin is the
# slow corner's at the fast corner too, which hides input hold misses at FF.
# Flow sessions, which set flow_corners, time the same budgets against the
# master clock at the port buffer's output, one short wire ahead of the pin.
if {[info exists ::flow_corners] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set forward_driver [get_pins -of_objects [get_nets core_clk_out] -filter "direction == output"]
  set port_reference [list -clock $port_clock -reference_pin $forward_driver]
}
