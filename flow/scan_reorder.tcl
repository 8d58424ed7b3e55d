# Scan chain order by clock leaf

# Number chains from scan_first_chain, 0 unless the level sets another
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}

# Find the chains as stitched, from each scan_in through SI and QN
# Buffers on the way are stepped over, and the lockup latch ends a chain.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc next_scan_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[next_scan_pins [$out getNet]]
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
set flops {}
set latches {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_index [expr {$scan_first_chain + $chain}]
  set net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach pin [next_scan_pins $net] {
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      if {$pin_name eq "SI"} {
        lappend flops $inst
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {$pin_name eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
        lappend latches $inst
      }
    }
    set net $next
  }
  puts "scan: chain $port_index found with $length flops"
}
if {[llength $latches] != $scan_chains} {
  error "scan: found [llength $latches] lockup latches for $scan_chains chains"
}

# Group the flops by the clock net that reaches them
# Consecutive flops on one leaf see almost no skew, so the chain then needs
# hold buffers only where it moves from one leaf to the next.
set column [expr {round($scan_column_width * $dbu)}]
proc snake_key {x y column} {
  set index [expr {$x / $column}]
  list $index [expr {$index % 2 ? -$y : $y}]
}
set leaves {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![info exists leaf_flops($name)]} {
    lappend leaves $name
    set leaf_flops($name) {}
    set leaf_x($name) 0
    set leaf_y($name) 0
  }
  lassign [$inst getLocation] x y
  lappend leaf_flops($name) [list {*}[snake_key $x $y $column] $inst]
  set leaf_x($name) [expr {$leaf_x($name) + $x}]
  set leaf_y($name) [expr {$leaf_y($name) + $y}]
}

# Order the leaves by the place of their flops, then the flops in each leaf
set keyed {}
foreach name $leaves {
  set count [llength $leaf_flops($name)]
  lappend keyed [list {*}[snake_key [expr {$leaf_x($name) / $count}] [expr {$leaf_y($name) / $count}] $column] $name]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set name [lindex $entry 2]
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $leaf_flops($name)]] {
    lappend order [lindex $flop 2]
  }
}
puts "scan: [llength $order] flops on [llength $leaves] clock nets"

# Stitch the chains again in that order, of equal length
set per_chain [expr {([llength $order] + $scan_chains - 1) / $scan_chains}]
set moves 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_index [expr {$scan_first_chain + $chain}]
  set members [lrange $order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moves
    }
    set previous [[$inst findITerm QN] getNet]
  }

  # Hang the chain's lockup latch on its new last flop
  set latch [$block findInst scan_lockup_$port_index]
  set last [lindex $members end]
  foreach {pin net} [list D $previous CLK [[$last findITerm CLK] getNet]] {
    set iterm [$latch findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  puts "scan: chain $port_index reordered, [llength $members] flops, ends on [$last getName]"
}
puts "scan: $moves scan inputs moved"

# Remove the scan buffers left driving nothing, one level at a time
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend dead $inst $net
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach {inst net} $dead {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan: $removed dead scan buffers removed"
