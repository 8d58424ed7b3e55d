# Reference domain scan segment

# Collect the reference domain's scan flops
set block [ord::get_db_block]
set reference_flops {}
foreach inst [$block getInsts] {
  if {[string match u_pll_ctrl/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend reference_flops $inst
  }
}
if {[llength $reference_flops] == 0} {
  error "scan: no scan flops in u_pll_ctrl"
}

# Return the chain inputs on a net: scan inputs and end latches
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) || \
        ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take the reference flops out of the chains that location gave them
# The stitch puts them wherever they stand, so a chain would change clock
# domain twice in functional mode. Each flop's successor takes its scan input.
foreach inst $reference_flops {
  set input [$inst findITerm SI]
  set previous [$input getNet]
  set output_net [[$inst findITerm QN] getNet]
  foreach load [chain_loads $output_net] {
    $load disconnect
    $load connect $previous
  }
  $input disconnect
  if {[string match *__scan_out [$output_net getName]] && [llength [$output_net getITerms]] == 1} {
    [$inst findITerm QN] disconnect
    odb::dbNet_destroy $output_net
  }
}

# Choose the chain whose end latch is nearest the reference flops
set sum_x 0.0
set sum_y 0.0
foreach inst $reference_flops {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $reference_flops]}]
set centre_y [expr {$sum_y / [llength $reference_flops]}]
set latch ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set candidate [$block findInst scan_lockup_[expr {$scan_first_chain + $chain}]]
  lassign [$candidate getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$latch eq "" || $distance < $best_distance} {
    set latch $candidate
    set best_distance $distance
  }
}

# Append the reference flops to that chain, ahead of its end latch
# The core registers are clocked about 400 ps after the reference registers
# in shift mode, so the link from the last core register into the segment
# holds by itself. The end latch moves onto the reference clock and opens on
# its low phase, as it did on the core clock.
set order [lsort -integer -index 1 [lmap inst $reference_flops {list $inst {*}[$inst getLocation]}]]
set latch_input [$latch findITerm D]
set previous [$latch_input getNet]
$latch_input disconnect
foreach entry $order {
  set inst [lindex $entry 0]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$inst getName]__scan_out]
    [$inst findITerm QN] connect $previous
  }
}
$latch_input connect $previous
set last [lindex $order end 0]
set latch_clock [$latch findITerm CLK]
$latch_clock disconnect
$latch_clock connect [[$last findITerm CLK] getNet]
$latch setLocation {*}[$last getLocation]
$latch setPlacementStatus PLACED
puts "scan: [llength $order] reference flops from [[lindex $order 0 0] getName] to [$last getName], then [$latch getName]"
