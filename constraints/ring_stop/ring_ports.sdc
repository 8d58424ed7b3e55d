# Ring interface

# Budget the hop between stops
# Stage B of one stop and stage A of the next are both at their stops' centres,
# so each stop takes half of the period less uncertainty (408.8 ps) and the
# 10 um channel 40 ps. The arrival at ring_in is 408.8 + 40 = 448.8 ps, rounded up.
set outside [at_mean_arrival $port_clock]
set_input_delay {*}$outside -max 450 [get_ports {ring_in_payload[*] ring_in_header[*]}]
set_output_delay {*}$outside -max 450 [get_ports {ring_out_payload[*] ring_out_header[*]}]

# Hold of the hop
# The sending stop holds ring_out for 30 ps after the edge, which the receiving stop takes as its least arrival.
set_input_delay {*}$outside -min 30 [get_ports {ring_in_payload[*] ring_in_header[*]}]
set_output_delay {*}$outside -min -30 [get_ports {ring_out_payload[*] ring_out_header[*]}]
