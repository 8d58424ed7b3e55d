# ring_stop hop stage placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]

# Find the column between the ingress and egress macros
set core [$block getCoreArea]
set column_west [$core xMin]
set column_east [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle && [$box xMax] > $column_west} {
    set column_west [$box xMax]
  }
  if {[$box xMin] >= $middle && [$box xMin] < $column_east} {
    set column_east [$box xMin]
  }
}
set column_centre [expr {($column_west + $column_east) / 2}]

# Collect both stages with the heights of their pins
source flow/ring_stop/ring_registers.tcl
lassign [ring_stage_registers $block 1] stage_a stage_b constant_outputs

# Note the cells already standing in each row
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [$row getOrient]
}
set row_pitch [expr {round($row_height * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Place one register in the first free lane of its row
proc place_in_lanes {inst y first_lane} {
  global block core site rows row_pitch taken hop_lane_count hop_lane_pitch dbu
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_pitch) * $row_pitch}]
  if {![dict exists $rows $row_y]} {
    error "no row at [expr {double($row_y) / $dbu}] um for [$inst getName]"
  }
  set width [[$inst getMaster] getWidth]
  set pitch [expr {round($hop_lane_pitch * $dbu / $site) * $site}]
  set used {}
  if {[dict exists $taken $row_y]} {
    set used [dict get $taken $row_y]
  }
  for {set lane 0} {$lane < 2 * $hop_lane_count} {incr lane} {
    set x [expr {$first_lane + ($lane % $hop_lane_count) * $pitch + ($lane / $hop_lane_count) * $pitch / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set free 1
    foreach span $used {
      lassign $span left right
      if {$x < $right && $left < $x + $width} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [dict get $rows $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $x [expr {$x + $width}]]
      return
    }
  }
  error "no free lane for [$inst getName] in the row at [expr {double($row_y) / $dbu}] um"
}

# Place stages A and B in bit slices either side of the column's centre
# Each register stands in the row of its ring pin, so every ring wire runs
# straight from its west pin to stage A and from stage B to its east pin.
# The lanes spread each stage over a few microns, and the decision logic,
# the insert select and the egress write registers are placed between and
# around them. A fenced column instead left the hop's neighbours piled
# against its edge (route-05 to route-07).
set half_gap [expr {round($hop_stage_gap * $dbu / 2)}]
set stage_width [expr {round($hop_lane_count * $hop_lane_pitch * $dbu)}]
set a_first [expr {$column_centre - $half_gap - $stage_width}]
set b_first [expr {$column_centre + $half_gap}]
foreach entry [lsort -integer -index 0 $stage_a] {
  lassign $entry y inst
  place_in_lanes $inst $y $a_first
}
foreach entry [lsort -integer -index 0 $stage_b] {
  lassign $entry y inst
  place_in_lanes $inst $y $b_first
}
set hop_fixed [concat [lmap entry $stage_a {lindex $entry 1}] [lmap entry $stage_b {lindex $entry 1}]]
puts [format "hop: %d stage A and %d stage B registers placed from %.1f and %.1f um, %d constant ring outputs" \
  [llength $stage_a] [llength $stage_b] [expr {double($a_first) / $dbu}] [expr {double($b_first) / $dbu}] $constant_outputs]
