# ring_top global placement
source flow/common.tcl
source flow/ring_top/setup.tcl

read_db $build/2_floorplan.odb
prepare_design
read_sdc $flow_sdc

set block [ord::get_db_block]

# Fix the clock root and the core reset synchronizer over the PLL
# The PLL's clock and lock leave its north edge through the keep-out's pin
# slot. The muxes and the synchronizer sit in the band just above it, at the
# centre of the die, because the core tree and the reset synchronizer's output
# (the ports' gate) reach every edge, the west-edge management ports with the
# least budget.
set pll_box [[$block findInst u_pll] getBBox]
set band_y [expr {[$pll_box yMax] + $pll_halo + $row_height}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $band_y && [$row_box xMin] <= [$pll_box xMin] && [$row_box xMax] >= [$pll_box xMax]} {
    if {![info exists band_row] || [$row_box yMin] < [[$band_row getBBox] yMin]} {
      set band_row $row
    }
  }
}
set row_box [$band_row getBBox]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set x [expr {[$row_box xMin] + (([$pll_box xMin] - [$row_box xMin]) / $site_width) * $site_width}]
set fixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clock_root/* $name] && ![string match {u_reset_dist/u_core_reset_sync*} $name] \
      && ![string match {u_reset_dist/ports_open*} $name]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x < $x1 && $x + $width > $x0} {
      set x [expr {[$row_box xMin] + int(ceil(double($x1 - [$row_box xMin]) / $site_width)) * $site_width}]
    }
  }
  $inst setOrient [$band_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
  set x [expr {$x + $width + $site_width}]
  incr fixed
}
puts "place: fixed $fixed clock root and reset synchronizer cells at [expr {[$row_box yMin] / 1000.0}] um over the PLL"

# Place globally, timing-driven
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/global_place_timing.rpt
report_tns -digits 1 >> $reports/global_place_timing.rpt

# Stitch the top's own scan chains
# The stitch edits the netlist behind the estimator's back, so the database
# is saved here and repair starts from it in a fresh session.
source flow/ring_top/scan_stitch.tcl
write_db $build/3_1_global_place.odb
