# Scan chain stitching by location

# Remove a net that only its driver is left on, and the driver if it feeds nothing else
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach other [$driver getITerms] {
      if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || $other eq $iterm} {
        continue
      }
      if {[$other isOutputSignal]} {
        return
      }
      lappend inputs [$other getNet]
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_net $input
  }
}

# Collect the scan flops with their places
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] == 0} {
  error "scan: no scan flops to stitch"
}

# Number chains from scan_first_chain, 0 unless the level sets another
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}

# Lockup latch, open while its clock is low
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# Split west to east into chains of equal length
# Each chain snakes through columns of scan_column_width, up one column and down
# the next, so that every link is short.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column [expr {round($scan_column_width * $dbu)}]
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set index [expr {$x / $column}]
    set height [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $height $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }

  # Link scan_in, the flops and scan_out
  set port_index [expr {$scan_first_chain + $chain}]
  set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]__scan_out]
      [$inst findITerm QN] connect $previous
    }
  }

  # End the chain on a lockup latch
  # The latch is open while the last flop's clock is low, so scan_out changes
  # half a shift cycle after that flop. The next chain segment, across the
  # partition boundary, may then be clocked up to half a cycle later.
  set last [lindex $order end]
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_$port_index]
  set latch_net [odb::dbNet_create $block scan_lockup_${port_index}_q]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED

  # Move scan_out off its tie
  # The RTL ties scan_out low, so the old driver is removed with its net once it drives nothing else.
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $latch_net
  remove_dead_net $old_net
  puts "scan: chain $port_index holds [llength $order] flops from [[lindex $order 0] getName] to [$last getName], then [$latch getName]"
}
