# Line ports

# Budget the line ports
# The top's budget is 355 ps at its own ports, and the top's wire to the stop's
# north edge adds 25 ps.
set outside [at_mean_arrival $port_clock]
set line_inputs [get_ports {rx0_data[*] rx0_valid rx0_last rx1_data[*] rx1_valid rx1_last}]
set line_outputs [get_ports {rx0_ready rx1_ready tx0_data[*] tx0_valid tx0_last tx1_data[*] tx1_valid tx1_last}]
set_input_delay {*}$outside -max 380 $line_inputs
set_input_delay {*}$outside -min 0 $line_inputs

# Budget the transmit ports' ready
# tx*_ready drives the output registers' load enable with no register between.
# The top's port buffer and wire took 37 ps more than the 25 ps above, and
# left no room for its hold padding (top-route-05), so the stop takes 40 ps
# less and keeps 888.8 - 420 - 30 = 438.8 ps for the enable.
set ready_inputs [get_ports {tx0_ready tx1_ready}]
set_input_delay {*}$outside -max 420 $ready_inputs
set_input_delay {*}$outside -min 0 $ready_inputs
set_output_delay {*}$outside -max 380 $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs
