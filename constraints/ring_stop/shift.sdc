# ring_stop scan shift mode

source constraints/ring_stop/scan_clk.sdc

# Leave scan_en free
# Both the shift and the capture paths are then timed at the scan clock's
# period. scan_mode reaches no logic inside the stop and needs no case analysis.

source constraints/ring_stop/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ring_stop/ring_ports.sdc
source constraints/ring_stop/line_ports.sdc
source constraints/ring_stop/spine_ports.sdc
