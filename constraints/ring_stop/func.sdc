# ring_stop functional mode

source constraints/ring_stop/core_clk.sdc

# Hold scan off
# The top ties scan_en low in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/ring_stop/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ring_stop/ring_ports.sdc
source constraints/ring_stop/line_ports.sdc
source constraints/ring_stop/spine_ports.sdc

# Cut scan_out
# Each chain ends on a lockup latch that opens on the falling edge. The top
# wires scan_out only to its own scan_out ports, which nothing samples in
# functional mode.
set_false_path -to [get_ports {scan_out[*]}]
