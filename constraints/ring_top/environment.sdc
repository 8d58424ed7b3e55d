# Tree, derates, drivers and loads

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
# The PLL has a view for every corner, and the stop's model is written at each
# corner with its memories' 10% already inside, so no instance at this level
# has a typical view only.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive every input, clocks too, like a neighbouring block's port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load outputs with a neighbouring block's input and a short wire
set_load 4 [all_outputs]
