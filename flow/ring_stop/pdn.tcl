# ring_stop power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the block pins on M6
# Rails on M1 and M2 follow the rows, M5 and M6 straps cross the whole core,
# macros included, and the top joins the M6 straps from M7. The M5 straps
# stand at half the M6 pitch, because the strap beside each egress bank's
# halo gets no via to the rails, and cells in the channels between the banks
# drew their supply over 4 um of M2 rail, 8.8 mV down (route-09).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros carry their supply on M4 rails, which the M5 straps reach by vias.
# The straps stand at half the M6 pitch, as in the core grid, because at the
# full pitch VSS dropped 1.259% at a macro's pin, fed through single M5 to M6
# vias of about 0.95 mA each (route-10).
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}
