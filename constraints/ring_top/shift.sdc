# ring_top scan shift mode

source constraints/ring_top/scan_clk.sdc
source constraints/ring_top/ref_clk.sdc

# Select scan_clk at the clock root
# scan_mode is held high through scan test, so both clock muxes pass scan_clk
# to the core and reference registers. ref_clk still reaches the PLL, whose
# control inputs then come from registers on scan_clk. scan_en stays free, so
# that shift and capture paths are both timed at the scan clock's period.
set_case_analysis 1 [get_ports scan_mode]

source constraints/ring_top/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ring_top/port_reference.sdc
source constraints/ring_top/line_ports.sdc
source constraints/ring_top/mgmt_ports.sdc
source constraints/ring_top/test_ports.sdc
source constraints/ring_top/crossings.sdc
