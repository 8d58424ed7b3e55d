# Bad database for the PLL keep-out check

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set x_mid [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set y_mid [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]

# Move one cell into the south halo
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
    $inst setLocation $x_mid [expr {[$pll_box yMin] - 4 * $dbu}]
    puts "plant: moved [$inst getName] into the halo"
    break
  }
}

# Route one signal net across the PLL on M3
set net [[$block findBTerm mgmt_rx_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x_mid [expr {[$pll_box yMin] - 20 * $dbu}]
$encoder addPoint $x_mid [expr {[$pll_box yMax] + 20 * $dbu}]
$encoder end
puts "plant: routed [$net getName] across the PLL on M3"

# Route the PLL's lock net north out of its pin, which is allowed
set lock_pin [$pll findITerm lock]
set pin_box [$lock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set lock_wire [odb::dbWire_create [$lock_pin getNet]]
$encoder begin $lock_wire
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $pin_x [$pin_box yMin]
$encoder addPoint $pin_x [expr {[$pll_box yMax] + 12 * $dbu}]
$encoder end
puts "plant: routed [[$lock_pin getNet] getName] north from the PLL's lock pin on M5"

# Run a core VDD strap over the PLL on M8
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $vdd_wire [$tech findLayer M8] [expr {[$pll_box xMin] - 10 * $dbu}] [expr {$y_mid - $dbu}] \
  [expr {[$pll_box xMax] + 10 * $dbu}] [expr {$y_mid + $dbu}] STRIPE
puts "plant: added a VDD strap over the PLL on M8"

write_db $::env(BAD_DB)
