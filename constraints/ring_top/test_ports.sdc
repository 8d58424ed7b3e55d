# Scan ports

# Budget the scan ports against the mode's clock
# Shift runs at 100 MHz, so 1,000 ps each way leaves the chains' wires to the
# stops most of the cycle. Functional mode cuts the data ports (see func.sdc).
set outside [at_mean_arrival $port_clock]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
