# Bad floorplan for the floorplan check
source flow/ring_stop/setup.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]

# Rotate the first macro a quarter turn
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "bad floorplan: rotating [$inst getName] to R90"
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# Move ring_out_header[0] to the north edge
set bterm [$block findBTerm {ring_out_header[0]}]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 500}] [expr {$x + 12}] [$die yMax]
$pin setPlacementStatus PLACED
puts "bad floorplan: moved ring_out_header\[0\] to the north edge"

# Move one stage A register out of the hop column
source flow/ring_stop/ring_registers.tcl
set inst [lindex [lindex [ring_stage_registers $block 3] 0] 0 1]
lassign [$inst getLocation] x y
$inst setLocation [[$block getCoreArea] xMin] $y
puts "bad floorplan: moved [$inst getName] to the west edge"

write_db $build/bad_floorplan.odb
