# ring_top hand-off views
source flow/common.tcl
source flow/ring_top/setup.tcl

set views $build/views
file mkdir $views
read_db $build/6_final.odb
prepare_design

# Abstract, netlist, parasitics and layout, with no mode given
if {![info exists ::env(VIEW_MODE)]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  foreach kind {v spef gds} {
    file copy -force $build/6_final.$kind $views/$design.$kind
  }
  puts "views: wrote $design.lef, $design.v, $design.spef and $design.gds"
  exit
}

# Write one mode's constraints, as timed on the built tree
# The scan ports' budgets count from the registers' clock arrival on the
# final parasitics, so those are read first. The line and management ports
# stay against core_clk_out at its pin, as sign-off reads them.
set mode $::env(VIEW_MODE)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
unset ::flow_corners
read_sdc constraints/$design/$mode.sdc
write_sdc -digits 4 $views/${design}_$mode.sdc
puts "views: wrote ${design}_$mode.sdc"
