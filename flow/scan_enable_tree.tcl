# Scan enable tree

# Collect the pins on scan_en with their places
# After the scan swap the port drives every scan flop's SE and every clock
# gate's test enable directly, about 7,800 pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
}

# Cluster the pins on a grid of regions
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $dbu / $scan_enable_region_width))}]
set rows [expr {int(ceil(double([$core dy]) / $dbu / $scan_enable_region_height))}]
array unset region_pins
foreach sink $sinks {
  lassign $sink iterm x y
  set column [expr {min($columns - 1, ($x - [$core xMin]) * $columns / [$core dx])}]
  set row [expr {min($rows - 1, ($y - [$core yMin]) * $rows / [$core dy])}]
  lappend region_pins($column,$row) $sink
}

# Add a buffer at the centre of its loads
proc add_tree_buffer {name master input loads} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list [$inst findITerm A] $x $y]
}

# Build leaves, branches and trunks
# Each region gets one leaf buffer for every scan_enable_fanout pins, each
# column of regions a branch buffer, and each group of columns a trunk buffer
# that the port drives.
set leaf_master [[ord::get_db] findMaster $scan_enable_leaf]
set branch_master [[ord::get_db] findMaster $scan_enable_branch]
set leaves 0
set branches {}
for {set column 0} {$column < $columns} {incr column} {
  set column_leaves {}
  for {set row 0} {$row < $rows} {incr row} {
    if {![info exists region_pins($column,$row)]} {
      continue
    }
    set pins [lsort -integer -index 1 $region_pins($column,$row)]
    set parts [expr {(([llength $pins] - 1) / $scan_enable_fanout) + 1}]
    set size [expr {([llength $pins] + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
      set loads [lrange $pins [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      lappend column_leaves [add_tree_buffer scan_en_leaf_${column}_${row}_$part $leaf_master $root $loads]
      incr leaves
    }
  }
  if {[llength $column_leaves] > 0} {
    lappend branches [add_tree_buffer scan_en_branch_$column $branch_master $root $column_leaves]
  }
}
set trunks 0
for {set first 0} {$first < [llength $branches]} {incr first $scan_enable_trunk_columns} {
  set loads [lrange $branches $first [expr {$first + $scan_enable_trunk_columns - 1}]]
  add_tree_buffer scan_en_trunk_$trunks $branch_master $root $loads
  incr trunks
}
puts "scan: scan_en drives [llength $sinks] pins through $leaves leaves, [llength $branches] branches and $trunks trunks"
