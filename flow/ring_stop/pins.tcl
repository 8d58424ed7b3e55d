# ring_stop pin placement

# Track grids of the pin layers, in um
set m5_offset 0.012
set m5_pitch 0.048
set m6_offset 0.016
set m6_pitch 0.064
set pin_depth 0.5

# Place one pin on an edge at a track
proc place_edge_pin {name edge layer position} {
  global die_width die_height pin_depth
  switch $edge {
    west  { set location [list 0 $position]; set size [list $pin_depth 0.032] }
    east  { set location [list $die_width $position]; set size [list $pin_depth 0.032] }
    south { set location [list $position 0]; set size [list 0.024 $pin_depth] }
    north { set location [list $position $die_height]; set size [list 0.024 $pin_depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Ring buses on M6, west in and east out at equal heights
# The header sits in the middle of the payload, nearest the decision logic.
set ring_bits {}
for {set i 0} {$i < 256} {incr i} {
  lappend ring_bits payload\[$i\]
}
for {set i 0} {$i < 48} {incr i} {
  lappend ring_bits header\[$i\]
}
for {set i 256} {$i < 512} {incr i} {
  lappend ring_bits payload\[$i\]
}
set ring_step 2
set first_track [expr {round(($die_height / 2 - [llength $ring_bits] * $ring_step * $m6_pitch / 2 - $m6_offset) / $m6_pitch)}]
set track $first_track
foreach bit $ring_bits {
  set y [expr {$m6_offset + $track * $m6_pitch}]
  place_edge_pin ring_in_$bit west M6 $y
  place_edge_pin ring_out_$bit east M6 $y
  incr track $ring_step
}

# Line ports on M5 along the north edge
# Receive ports sit over the ingress logic east of the queue column, and
# transmit ports over the egress half.
set line_step 4
foreach port {rx0 rx1 tx0 tx1} centre {0.25 0.375 0.625 0.875} {
  set names [list ${port}_valid ${port}_last ${port}_ready]
  for {set i 0} {$i < 64} {incr i} {
    lappend names ${port}_data\[$i\]
  }
  set middle [expr {$core_margin + $centre * $core_width}]
  set track [expr {round(($middle - [llength $names] * $line_step * $m5_pitch / 2 - $m5_offset) / $m5_pitch)}]
  foreach name $names {
    place_edge_pin $name north M5 [expr {$m5_offset + $track * $m5_pitch}]
    incr track $line_step
  }
}

# Clock, reset and test on M5 along the south edge, clock in the middle
set spine_step 20
set spine_pins {scan_in[0] scan_out[0] stop_id[0] stop_id[1] stop_id[2] rst_n clk scan_en scan_mode scan_in[1] scan_out[1]}
set track [expr {round(($die_width / 2 - 6 * $spine_step * $m5_pitch - $m5_offset) / $m5_pitch)}]
foreach name $spine_pins {
  place_edge_pin $name south M5 [expr {$m5_offset + $track * $m5_pitch}]
  incr track $spine_step
}
