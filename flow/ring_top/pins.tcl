# ring_top pin placement

set pin_depth 0.5

# Place one pin on an edge, in nm
proc place_edge_pin {name edge layer position} {
  global die_width die_height pin_depth
  set position [expr {$position / 1000.0}]
  switch $edge {
    west  { set location [list 0 $position]; set size [list $pin_depth 0.032] }
    north { set location [list $position [expr {$die_height / 1000.0}]]; set size [list 0.024 $pin_depth] }
    south { set location [list $position 0]; set size [list 0.024 $pin_depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Line ports on M5, straight above or below the stop's own pins
# Port p is local port p mod 2 of stop p div 2. Stops 0 to 3 face the north
# edge and stops 4 to 7, rotated, the south edge.
set line_pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(rx|tx)([0-9]+)_(.*)$} $name -> kind number field]} {
    continue
  }
  set stop [expr {$number / 2}]
  set stop_pin [[$block findInst u_stop$stop] findITerm ${kind}[expr {$number % 2}]_$field]
  set x [lindex [$stop_pin getAvgXY] 1]
  place_edge_pin $name [expr {$stop < 4 ? "north" : "south"}] M5 $x
  incr line_pins
}
puts "pins: $line_pins line port pins over their stops"

# Shift clock on M5 over the channel between the middle stops
# The clock root sits beside the PLL at the middle of the spine. From the west
# edge, scan_clk's chain to it took 130 ps at FF, and a budget from a register
# gets no reconvergence credit for that common path, so its early and late
# delays counted against shift hold in full (top-route-11: tx11_ready into
# u_stop5 missed by 5.6 ps). The north edge over the channel is about a third
# of that distance from the root.
set west_stop_box [[$block findInst u_stop1] getBBox]
set east_stop_box [[$block findInst u_stop2] getBBox]
set shift_clock_x [align_up [expr {([$west_stop_box xMax] + [$east_stop_box xMin]) / 2}] 1 $m5_pitch $m5_offset]
place_edge_pin scan_clk north M5 $shift_clock_x
puts "pins: scan_clk at [expr {$shift_clock_x / 1000.0}] um on the north edge"

# Management, clocks, resets and test on M6 along the west edge, in the spine
# core_clk_out sits between the two management streams, whose timing refers to it.
set west_pins {}
foreach pattern {scan_in scan_out} {
  for {set i 17} {$i >= 0} {incr i -1} {
    lappend west_pins ${pattern}\[$i\]
  }
}
lappend west_pins scan_en scan_mode ref_clk ref_rst_n core_rst_n
lappend west_pins mgmt_rx_valid mgmt_rx_last mgmt_rx_ready
for {set i 63} {$i >= 0} {incr i -1} {
  lappend west_pins mgmt_rx_data\[$i\]
}
lappend west_pins core_clk_out
lappend west_pins mgmt_tx_valid mgmt_tx_last mgmt_tx_ready
for {set i 63} {$i >= 0} {incr i -1} {
  lappend west_pins mgmt_tx_data\[$i\]
}
if {[llength $west_pins] + $line_pins + 1 != [llength [$block getBTerms]]} {
  error "pins: [llength [$block getBTerms]] ports, [expr {[llength $west_pins] + $line_pins + 1}] placed"
}

# Spread them four tracks apart, centred on the spine, north to south
set west_step [expr {4 * $m6_pitch}]
set spine_centre [expr {$south_row + $stop_height + $spine / 2}]
set first [align_up [expr {$spine_centre + [llength $west_pins] * $west_step / 2}] 1 $m6_pitch $m6_offset]
set y $first
foreach name $west_pins {
  place_edge_pin $name west M6 $y
  incr y -$west_step
}
puts "pins: [llength $west_pins] west pins from [expr {$first / 1000.0}] to [expr {($y + $west_step) / 1000.0}] um"
