# Line and management port reference

# Time the ports against core_clk_out at its pin in functional mode
# The neighbouring blocks launch and capture on the rising edge of
# core_clk_out, so its arrival at the pin starts each budget. In shift mode
# the budgets count from the mean arrival of scan_clk at the registers.
if {$port_clock eq "core_clk"} {
  set port_reference [list -clock core_clk_out]
} else {
  set port_reference [at_mean_arrival $port_clock]
}

# Use the pin's driver in the flow's two-corner sessions
# With both corners loaded, the latency of core_clk_out at its pin is the
# slow corner's at the fast corner too, which hides input hold misses at FF.
# Flow sessions, which set flow_corners, time the same budgets against the
# master clock at the port buffer's output, one short wire ahead of the pin.
if {$port_clock eq "core_clk" && [info exists ::flow_corners] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set forward_driver [get_pins -of_objects [get_nets core_clk_out] -filter "direction == output"]
  set port_reference [list -clock core_clk -reference_pin $forward_driver]
}
