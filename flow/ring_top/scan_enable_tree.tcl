# ring_top scan enable tree

# Build leaves, branches and trunks by region
source flow/scan_enable_tree.tcl

# Find the keep-out around the PLL
set pll_box [[$block findInst u_pll] getBBox]
set keep_x0 [expr {[$pll_box xMin] - $pll_halo}]
set keep_y0 [expr {[$pll_box yMin] - $pll_halo}]
set keep_x1 [expr {[$pll_box xMax] + $pll_halo}]
set keep_y1 [expr {[$pll_box yMax] + $pll_halo}]

# Repeat the port's wire to each far trunk
# The trunks lie up to the die's width from the west-edge port, so each one
# farther than scan_enable_reach is fed by a chain of repeaters on the
# straight line from the port. A repeater that would fall in the keep-out
# moves up to the routing band above it.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set reach [expr {int($scan_enable_reach * $dbu)}]
set repeater_master [[ord::get_db] findMaster $scan_enable_branch]
set repeaters 0
foreach iterm [$root getITerms] {
  set trunk [$iterm getInst]
  if {![string match scan_en_trunk_* [$trunk getName]]} {
    continue
  }
  lassign [$trunk getLocation] trunk_x trunk_y
  set distance [expr {abs($trunk_x - $port_x) + abs($trunk_y - $port_y)}]
  set stages [expr {int(ceil(double($distance) / $reach)) - 1}]
  set input $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {int($port_x + ($trunk_x - $port_x) * $stage / double($stages + 1))}]
    set y [expr {int($port_y + ($trunk_y - $port_y) * $stage / double($stages + 1))}]
    if {$x > $keep_x0 && $x < $keep_x1 && $y > $keep_y0 && $y < $keep_y1} {
      set y [expr {$keep_y1 + $row_height}]
    }
    set name [$trunk getName]_repeater_$stage
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set net [odb::dbNet_create $block $name]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set input $net
    incr repeaters
  }
  $iterm disconnect
  $iterm connect $input
}
puts "scan: $repeaters repeaters from the scan_en port to the trunks"
