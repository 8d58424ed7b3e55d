# Line ports

# Budget the line ports
# The top's budget is 355 ps at its own ports, and the top's wire to the stop's
# north edge adds 25 ps. tx*_ready then leaves 888.8 - 380 - 30 = 478.8 ps for
# the output registers' load enable.
set outside [at_mean_arrival $port_clock]
set line_inputs [get_ports {rx0_data[*] rx0_valid rx0_last rx1_data[*] rx1_valid rx1_last tx0_ready tx1_ready}]
set line_outputs [get_ports {rx0_ready rx1_ready tx0_data[*] tx0_valid tx0_last tx1_data[*] tx1_valid tx1_last}]
set_input_delay {*}$outside -max 380 $line_inputs
set_input_delay {*}$outside -min 0 $line_inputs
set_output_delay {*}$outside -max 380 $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs
