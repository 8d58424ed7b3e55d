# ring_top stop and PLL placement

set block [ord::get_db_block]

# Place one macro by its lower left corner, in nm
proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Top row, west to east
# The ring runs west to east through u_stop0 to u_stop3, each ring_out facing
# the next stop's ring_in across a channel.
for {set column 0} {$column < 4} {incr column} {
  place_at u_stop$column [expr {$west_top + $column * $stop_pitch}] $north_row R0
}

# Bottom row, east to west
# R180 puts ring_in on the east edge and ring_out on the west, so u_stop4 sits
# at the east end under u_stop3 and the ring returns to u_stop7 under u_stop0.
for {set column 0} {$column < 4} {incr column} {
  place_at u_stop[expr {7 - $column}] [expr {$west_bottom + $column * $stop_pitch}] $south_row R180
}

# PLL at the centre of the spine, pins north
# Its signal pins are centred on multiples of the M5 pitch, so the origin
# takes the M5 track offset.
set pin_box [[lindex [[$pll_master findMTerm ref_clk] getMPins] 0] getBBox]
set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pll_x [align_up [expr {($die_width - $pll_width) / 2}] $site_width $m5_pitch [expr {$m5_offset - $pin_centre}]]
set spine_middle [expr {$south_row + $stop_height + $spine / 2}]
set pll_y [align_up [expr {$spine_middle - $pll_height / 2}] $row_height 1 0]
place_at u_pll $pll_x $pll_y R0
puts "macros: u_pll at [expr {$pll_x / 1000.0}] [expr {$pll_y / 1000.0}] um"

# Check every stop's ring pins against its neighbour's
# Each ring_out pin must face the matching ring_in pin at the same height.
foreach {from to} {u_stop0 u_stop1 u_stop1 u_stop2 u_stop2 u_stop3 u_stop4 u_stop5 u_stop5 u_stop6 u_stop6 u_stop7} {
  foreach bit {ring_out_header[0] ring_out_payload[0] ring_out_payload[511]} {
    set in_bit [string map {ring_out ring_in} $bit]
    set out_box [[$block findInst $from] findITerm $bit]
    set in_box [[$block findInst $to] findITerm $in_bit]
    set out_y [lindex [$out_box getAvgXY] 2]
    set in_y [lindex [$in_box getAvgXY] 2]
    if {$out_y != $in_y} {
      error "$from/$bit at $out_y faces $to/$in_bit at $in_y"
    }
  }
}
