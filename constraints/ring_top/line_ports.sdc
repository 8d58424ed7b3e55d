# Line ports

set line_inputs [get_ports {rx*_data[*] rx*_valid rx*_last tx*_ready}]
set line_outputs [get_ports {rx*_ready tx*_data[*] tx*_valid tx*_last}]
set_input_delay {*}$port_reference -max 355 $line_inputs
set_input_delay {*}$port_reference -min 0 $line_inputs
set_output_delay {*}$port_reference -max 355 $line_outputs
set_output_delay {*}$port_reference -min 0 $line_outputs
