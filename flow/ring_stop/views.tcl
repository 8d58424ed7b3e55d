# ring_stop hand-off views
source flow/ring_stop/setup.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)

# Abstract, netlist and parasitics, with no corner given
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  file copy -force $build/6_final.v $views/$design.v
  file copy -force $build/6_final.spef $views/$design.spef
  puts "views: wrote $design.lef, $design.v and $design.spef"
  exit
}

# Read one corner's Liberty only
# With both corners loaded, every model gets the slow clock to output, which
# hides hold at the top.
set corner $::env(VIEW_CORNER)
set kit_corner [string toupper $corner]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $::env(LIB_CACHE)/asap7sc7p5t_[format $group $vt $kit_corner].lib
  }
}
foreach master {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $::env(LIB_CACHE)/${master}_$corner.lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# Write one mode's constraints, as timed on the built tree
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$design/$mode.sdc
  write_sdc -digits 4 $views/${design}_$mode.sdc
  puts "views: wrote ${design}_$mode.sdc"
  exit
}

# Read the flow constraints without driving cells
# write_timing_model counts a port's driving cell into every arc from it,
# and the top times its own drivers.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $build/6_final.spef

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"
