# ring_stop constraints for the flow

# scan_en and scan_mode stay free here, so that placement and repair see the
# shift paths too at the core clock's period.
source constraints/ring_stop/core_clk.sdc
source constraints/ring_stop/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/ring_stop/ring_ports.sdc
source constraints/ring_stop/line_ports.sdc
source constraints/ring_stop/spine_ports.sdc
