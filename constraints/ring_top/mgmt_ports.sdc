# Management stream

set mgmt_inputs [get_ports {mgmt_rx_data[*] mgmt_rx_valid mgmt_rx_last mgmt_tx_ready}]
set mgmt_outputs [get_ports {mgmt_rx_ready mgmt_tx_data[*] mgmt_tx_valid mgmt_tx_last}]
set_input_delay {*}$port_reference -max 480 $mgmt_inputs
set_input_delay {*}$port_reference -min 0 $mgmt_inputs
set_output_delay {*}$port_reference -max 480 $mgmt_outputs
set_output_delay {*}$port_reference -min 0 $mgmt_outputs
