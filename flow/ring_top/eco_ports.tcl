# ring_top port hold in shift mode
# The line ports miss hold only in shift mode (top-eco-02: -30.9 ps at FF on
# tx*_ready into the stops), because the stops' flops see the shift clock
# through its input buffers, later than the ports' budget assumes. Their
# functional setup left room (+59 to +89 ps at SS, top-eco-03). For this
# repair alone, every path from or to a functional port gets the core
# clock's period as its maximum delay, so that hold repair pads it no
# further than the functional setup check allows. The sign-off constraints
# are not changed. Sourced by the third ECO pass with the port lists set.
set functional_period 888.8
set_max_delay $functional_period -from $functional_inputs
set_max_delay $functional_period -to $functional_outputs
puts "eco: [llength $functional_inputs] inputs and [llength $functional_outputs] outputs held to $functional_period ps for hold repair"
