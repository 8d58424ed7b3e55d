# Tree, derates, drivers and loads

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $port_clock]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros twice as much because they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_128x64}]

# Drive every input like a neighbour's port buffer
# The partition's timing views are written with views_without_drivers set,
# because a timing model counts the clock pin's driver into every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Load outputs with the next stop's input and the channel wire
set_load 2 [get_ports {ring_out_payload[*] ring_out_header[*]}]
set_load 4 [get_ports {rx0_ready rx1_ready tx0_* tx1_* scan_out[*]} -filter "direction == output"]
