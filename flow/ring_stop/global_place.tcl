# ring_stop global placement
source flow/common.tcl
source flow/ring_stop/setup.tcl

read_db $build/2_floorplan.odb
prepare_design
read_sdc $flow_sdc

# Place the hop's stages in the column at the centre
source flow/ring_stop/hop_stages.tcl

# Place globally, timing-driven
# The placer's own buffering is dropped at the end, because it chains the
# scan enable's 7,800 pins. The scan step builds that tree, and repair after
# placement buffers the rest.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/global_place_timing.rpt
report_tns -digits 1 >> $reports/global_place_timing.rpt

# Free the stages for legalization
foreach inst $hop_fixed {
  $inst setPlacementStatus PLACED
}

# Stitch the scan chains and build the scan enable tree
# Both edit the netlist behind the estimator's back, so the database is saved
# here and repair starts from it in a fresh session.
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl
write_db $build/3_1_global_place.odb

