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
      && ![string match {u_reset_dist/release_*} $name]} {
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

# Fix each copy of the port gate beside its ports
# The synchronizer's last stage has a copy for each group of gated ports. The
# management copy (ports_open) stands at the west edge between mgmt_rx_ready
# and mgmt_tx_valid, and each stop's copy in the first row inside the edge,
# at the centre of its stop's gated rx ready and tx valid pins.
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 20 * $width} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set step [[$best getSite] getWidth]
  set x [expr {max([$box xMin], min($x, [$box xMax] - 20 * $width))}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ne "NONE" && [[$other getBBox] yMin] == [$box yMin]} {
      lappend taken [list [[$other getBBox] xMin] [[$other getBBox] xMax]]
    }
  }
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x < $x1 && $x + $width > $x0} {
      set x [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $step)) * $step}]
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  return [list $x [$box yMin]]
}

proc pin_centre {names} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

# Look the copies up by their names without the bus escapes
set gate_groups [list {u_reset_dist/ports_open$_DFF_PN0_} {mgmt_rx_ready mgmt_tx_valid}]
for {set stop 0} {$stop < 8} {incr stop} {
  set first [expr {2 * $stop}]
  set second [expr {2 * $stop + 1}]
  lappend gate_groups "u_reset_dist/line_ports_open\[$stop\]\$_DFF_PN0_" \
    [list rx${first}_ready rx${second}_ready tx${first}_valid tx${second}_valid]
}
set copies [dict create]
foreach inst [$block getInsts] {
  if {[string match u_reset_dist/* [$inst getName]]} {
    dict set copies [string map {\\ ""} [$inst getName]] $inst
  }
}
foreach {name pins} $gate_groups {
  if {![dict exists $copies $name]} {
    error "place: no port gate copy $name"
  }
  set inst [dict get $copies $name]
  lassign [pin_centre $pins] x y
  lassign [place_in_row $inst $x $y] placed_x placed_y
  puts [format "place: %s fixed at %.2f %.2f um beside %s" $name [expr {$placed_x / 1000.0}] \
    [expr {$placed_y / 1000.0}] [join $pins]]
}

# Place globally, timing-driven
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/global_place_timing.rpt
report_tns -digits 1 >> $reports/global_place_timing.rpt

# Stitch the top's own scan chains and build the scan enable tree
# Both edit the netlist behind the estimator's back, so the database is saved
# here and repair starts from it in a fresh session. Repair leaves scan_en
# alone, because the functional constraints hold it at zero.
source flow/scan_stitch.tcl
source flow/ring_top/scan_reference.tcl
source flow/ring_top/scan_enable_tree.tcl
write_db $build/3_1_global_place.odb
