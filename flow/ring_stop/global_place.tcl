# ring_stop global placement
source flow/common.tcl
source flow/ring_stop/setup.tcl

read_db $build/2_floorplan.odb
prepare_design
read_sdc $flow_sdc

# Steer the hop column to the centre
# The region spans the gap between the ingress and egress macros, found from
# their places, so stages A and B sit side by side at the stop's centre.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set middle [expr {($west + $east) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle && [$box xMax] > $west} {
    set west [$box xMax]
  }
  if {[$box xMin] >= $middle && [$box xMin] < $east} {
    set east [$box xMin]
  }
}
set halo [expr {round($macro_halo_x * $dbu)}]
set hop_region [odb::dbRegion_create $block hop_column]
$hop_region setRegionType INCLUSIVE
odb::dbBox_create $hop_region [expr {$west + $halo}] [$core yMin] [expr {$east - $halo}] [$core yMax]
set hop_group [odb::dbGroup_create $hop_region hop_column]
set hop_cells 0
foreach inst [$block getInsts] {
  if {[string match $hop_unit/* [$inst getName]]} {
    $hop_group addInst $inst
    incr hop_cells
  }
}
puts "place: $hop_cells cells of $hop_unit in the hop column from [expr {double($west + $halo) / $dbu}] to [expr {double($east - $halo) / $dbu}] um"

# Place globally, timing-driven
# The placer's own buffering is dropped at the end, because it chains the
# scan enable's 7,800 pins. The scan step builds that tree, and repair after
# placement buffers the rest.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/global_place_timing.rpt
report_tns -digits 1 >> $reports/global_place_timing.rpt

# Stitch the scan chains and build the scan enable tree
# Both edit the netlist behind the estimator's back, so the database is saved
# here and repair starts from it in a fresh session.
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl
write_db $build/3_1_global_place.odb

