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
source constraints/ring_top/port_reference.sdc
source constraints/ring_top/line_ports.sdc
source constraints/ring_top/mgmt_ports.sdc
source constraints/ring_top/test_ports.sdc
source constraints/ring_top/crossings.sdc

# Cut the scan data ports
# With scan_en held low no register captures scan_in, and nothing outside
# samples scan_out, so these ports carry no functional data.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Bound the scan link into the reference domain
# A core register's output reaches the scan input of the first reference
# register, which captures it only while scan_en is high, in shift mode.
# Before scan insertion the reference registers have no scan input, and
# there is no link to bound.
set reference_scan_inputs {}
foreach pin [get_pins -of_objects [all_registers -clock ref_clk] -filter "direction == input"] {
  if {[string match */SI [get_full_name $pin]]} {
    lappend reference_scan_inputs $pin
  }
}
if {[llength $reference_scan_inputs] > 0} {
  # core_clk and ref_clk are asynchronous here, so the link is bounded by one
  # core period like a crossing, whatever the phase of the two clocks.
  set_max_delay -ignore_clock_latency 888.8 -from [get_clocks core_clk] -to $reference_scan_inputs
  # The captured value is never used with scan_en low, so no hold relation exists.
  set_false_path -hold -from [get_clocks core_clk] -to $reference_scan_inputs
}
