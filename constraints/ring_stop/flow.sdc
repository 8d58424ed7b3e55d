# ring_stop constraints for the flow

# scan_en and scan_mode stay free here, so that placement and repair see the
# shift paths too at the core clock's period.
source constraints/ring_stop/core_clk.sdc
source constraints/ring_stop/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ring_stop/ring_ports.sdc
source constraints/ring_stop/line_ports.sdc
source constraints/ring_stop/spine_ports.sdc

# Cut scan_out
# Each chain ends on a lockup latch that opens on the falling edge, so at the
# core clock's period scan_out would get half a cycle. Shift mode times it at
# the scan clock's period, and nothing samples it in functional mode.
set_false_path -to [get_ports {scan_out[*]}]
