# PLL lock and asynchronous resets

# Bound the PLL lock
# Lock has no arc in the PLL's Liberty and may change at any time. It feeds a
# two-flop synchronizer in each domain, placed beside the PLL, and the clear
# of the core reset synchronizer, whose last stage has copies beside the
# ports at the die's edges. The wire to the farthest copy, around the stops,
# is bounded by two core periods. The stops and the top's logic enter reset
# three edges after the clear, so every port is closed first. A copy's D
# input stays low for four more edges after the clear ends, so a late release
# at a copy can't move the edge at which the ports open.
set_max_delay -ignore_clock_latency 1777.6 -from [get_pins u_pll/lock]

# Leave the PLL lock without a hold check
# Every stage that samples it is a synchronizer, so no hold relation exists.
set_false_path -hold -from [get_pins u_pll/lock]

# Bound the reset pins
# core_rst_n and ref_rst_n are asynchronous and reach only the clears of the
# core and reference reset synchronizers. One core period bounds the wire from
# the west edge to the reference synchronizer beside the PLL. core_rst_n also
# clears the copies of the core synchronizer's last stage beside the ports,
# and, as for the lock, two core periods close every port before the logic
# behind it enters reset.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports ref_rst_n]
set_max_delay -ignore_clock_latency 1777.6 -from [get_ports core_rst_n]

# Leave the reset pins without a removal check
# Their release is taken up by the synchronizers' stages, so no removal
# relation to a clock edge exists at the pins.
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]
