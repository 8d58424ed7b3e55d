# Reset, stop number and scan ports

# Budget the reset
# The top's last reset stage for each stop sits in the spine below the stop's
# rst_n pin, so clock to output and 30 um of wire arrive within 250 ps. That
# leaves 608.8 ps for the reset's fanout through the stop.
set outside [at_mean_arrival $port_clock]
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]

# Budget the scan ports
# They come from the top's test registers beside the spine, about 100 um away,
# and leave about 460 ps for the scan enable tree.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 30 $scan_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]

# Stop number
# The top ties stop_id to constants, so it never changes. The budget is that of
# a port beside the spine, which the tie cells meet with room to spare.
set_input_delay {*}$outside -max 100 [get_ports {stop_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {stop_id[*]}]
