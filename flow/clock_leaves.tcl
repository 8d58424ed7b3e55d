# Clock leaf placement

# Return the mean location of a list of pins
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Return the flop clock pins of a net
proc leaf_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend flops $iterm
    }
  }
  return $flops
}

# Give the flops on a branch net a leaf buffer of their own
# The tree builder can hang a flop on a net that drives leaf buffers. At the
# top one such flop at the east wrap station sat 50 um from its driver,
# behind one stage less than its neighbours, and read 79.7 ps of clock slew
# at TT against 60 (top-route-07).
proc buffer_branch_flops {block} {
  set buffered 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set flops [leaf_flops $net]
    set branches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        incr branches
      }
    }
    if {[llength $flops] == 0 || $branches == 0} {
      continue
    }
    set branch_buffer [$driver getInst]
    set buffer [odb::dbInst_create $block [$branch_buffer getMaster] [$branch_buffer getName]_flops]
    set leaf_net [odb::dbNet_create $block [$net getName]_flops]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lassign [centre_of $flops] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "cts: gave the flops of $buffered branch nets a leaf buffer"
}

# Split wide leaves
# One leaf of u_rx1's skid clock gate, a BUFx24 over 18 flops spread across
# 36 x 32 um, gave 70.3 ps of clock slew at TT against 60 (route-09). Split
# in two at a 50 um limit, one half of 9 flops still gave 67.0 ps over about
# 65 um of routed wire (route-10). A leaf whose flops span more than the
# limit, half-perimeter, is cut into one group per limit along its longer
# side, each with its own driver.
proc split_wide_leaves {block span_limit groups_max} {
  set wide_leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [leaf_flops $net] {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 4} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $span_limit} {
      lappend wide_leaves [list $net $driver $sinks $width $height]
    }
  }

  set split_leaves 0
  foreach leaf $wide_leaves {
    lassign $leaf net driver sinks width height
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {min($groups_max, [llength $sinks] / 2,
      int(ceil(double($width + $height) / $span_limit)))}]
    set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
    set leaf_buffer [$driver getInst]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lmap sink [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $sink 0}]
      if {[llength $members] == 0} {
        continue
      }
      if {$group == 0} {
        set buffer $leaf_buffer
      } else {
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] [$leaf_buffer getName]_split$group]
        set split_net [odb::dbNet_create $block [$net getName]_split$group]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect $split_net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $split_net
        }
      }
      lassign [centre_of $members] x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
    }
    incr split_leaves
    puts [format "cts: split leaf %s over %.1f x %.1f um, %d flops, in %d" [$net getName] \
      [expr {$width / 1000.0}] [expr {$height / 1000.0}] [llength $sinks] $groups]
  }
  puts "cts: split $split_leaves wide leaves"
}

# Bring each leaf buffer to its flops
# The tree builder leaves some leaf buffers at their place in the H-tree.
# One of u_rx1's skid leaves was driven from 65 um away, and its 9 flops,
# within 15 um of each other, saw 65.0 ps of clock slew at TT against 60
# (route-11). A leaf buffer further than the reach from the centre of its
# flops is moved to that centre with its dummy loads, so that the long wire
# is driven by the stronger buffer above it.
proc move_leaf_buffers {block reach} {
  set moved_leaves 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set flops [leaf_flops $net]
    if {[llength $flops] == 0} {
      continue
    }
    lassign [centre_of $flops] x y
    set leaf_buffer [$driver getInst]
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach} {
      $leaf_buffer setLocation [expr {int($x)}] [expr {int($y)}]
      foreach iterm [$net getITerms] {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          [$iterm getInst] setLocation [expr {int($x)}] [expr {int($y)}]
        }
      }
      incr moved_leaves
    }
  }
  puts "cts: moved $moved_leaves leaf buffers to their flops"
}
