# ring_top functional mode

source constraints/ring_top/core_clk.sdc
source constraints/ring_top/ref_clk.sdc

# Select the functional clocks at the clock root
# scan_mode is tied low outside scan test, so both clock muxes pass the PLL
# output and ref_clk, and scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]

# Hold shift off
# scan_en is tied low outside scan test.
set_case_analysis 0 [get_ports scan_en]

source constraints/ring_top/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ring_top/line_ports.sdc
source constraints/ring_top/mgmt_ports.sdc
source constraints/ring_top/test_ports.sdc
source constraints/ring_top/crossings.sdc

# Cut the scan data ports
# With scan_en held low no register captures scan_in, and nothing outside
# samples scan_out, so these ports carry no functional data.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
