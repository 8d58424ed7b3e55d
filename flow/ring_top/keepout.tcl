# ring_top keep-outs

set tech [ord::get_db_tech]

# Remove the rows under an area, keeping the whole sites on either side
proc trim_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($x0 - [$box xMin]) / $step}]
    set east_x [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $step)) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $step
    }
  }
}

# Find the PLL's keep-out, its outline and halo
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set keepout [list [expr {[$pll_box xMin] - $pll_halo}] [expr {[$pll_box yMin] - $pll_halo}] \
  [expr {[$pll_box xMax] + $pll_halo}] [expr {[$pll_box yMax] + $pll_halo}]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# Block cells over the PLL and its halo
odb::dbBlockage_create $block {*}$keepout
trim_rows {*}$keepout

# Block signal routing on every signal layer
# The PLL's pins sit on M5 at its north edge, so M5 keeps a slot in the north
# halo, one micron wider than the pin row each side, through which only their
# nets enter. M8 and M9 carry no signals at all.
set pin_x0 $keep_x1
set pin_x1 $keep_x0
foreach pin [$pll getITerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set pin_x0 [expr {min($pin_x0, $x)}]
  set pin_x1 [expr {max($pin_x1, $x)}]
}
set slot_x0 [expr {$pin_x0 - 1000}]
set slot_x1 [expr {$pin_x1 + 1000}]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {$name ne "M5"} {
    odb::dbObstruction_create $block $layer {*}$keepout
    continue
  }
  odb::dbObstruction_create $block $layer $keep_x0 $keep_y0 $keep_x1 [$pll_box yMax]
  odb::dbObstruction_create $block $layer $keep_x0 [$pll_box yMax] $slot_x0 $keep_y1
  odb::dbObstruction_create $block $layer $slot_x1 [$pll_box yMax] $keep_x1 $keep_y1
}
puts "keepout: [expr {$keep_x0 / 1000.0}] [expr {$keep_y0 / 1000.0}] [expr {$keep_x1 / 1000.0}] [expr {$keep_y1 / 1000.0}] um, M5 pin slot [expr {$slot_x0 / 1000.0}] to [expr {$slot_x1 / 1000.0}] um"

# Keep cells out of the channels
# The ring crosses each channel as straight M6 wires between matching pins and
# needs no cells there.
foreach {west east} {u_stop0 u_stop1 u_stop1 u_stop2 u_stop2 u_stop3 u_stop7 u_stop6 u_stop6 u_stop5 u_stop5 u_stop4} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
  trim_rows [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
}
