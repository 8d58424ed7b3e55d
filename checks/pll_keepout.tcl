# PLL keep-out check of ring_top

set database $::env(CHECK_DB)
set halo_um 8.0
puts "pll_keepout: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the PLL and its keep-out
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  puts "pll_keepout: no instance u_pll"
  puts "pll_keepout: FAIL"
  exit 1
}
if {![$pll isPlaced]} {
  puts "pll_keepout: u_pll is not placed"
  puts "pll_keepout: FAIL"
  exit 1
}
set pll_box [$pll getBBox]
set halo [expr {round($halo_um * $dbu)}]
set keep_x0 [expr {[$pll_box xMin] - $halo}]
set keep_y0 [expr {[$pll_box yMin] - $halo}]
set keep_x1 [expr {[$pll_box xMax] + $halo}]
set keep_y1 [expr {[$pll_box yMax] + $halo}]
proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}
puts "pll_keepout: PLL at [um [$pll_box xMin]] [um [$pll_box yMin]] [um [$pll_box xMax]] [um [$pll_box yMax]], keep-out [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1] um"

# Return 1 when a box overlaps the keep-out by more than an edge
proc inside_keepout {x0 y0 x1 y1} {
  global keep_x0 keep_y0 keep_x1 keep_y1
  expr {$x0 < $keep_x1 && $x1 > $keep_x0 && $y0 < $keep_y1 && $y1 > $keep_y0}
}

# Find the PLL's pin nets and their entry
# A pin net may cross the north halo and reach the pin row at the PLL's north
# edge, so its shapes are allowed from the lowest pin shape up to the halo's
# north side. The lower bound is taken 0.1 um below the pin shapes, because a
# wire's end extends half its width past the pin's edge.
set pin_nets {}
set entry_y0 [$pll_box yMax]
foreach iterm [$pll getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend pin_nets [[$iterm getNet] getName]
  set entry_y0 [expr {min($entry_y0, [[$iterm getBBox] yMin])}]
}
set entry_y0 [expr {$entry_y0 - round(0.1 * $dbu)}]
puts "pll_keepout: [llength $pin_nets] PLL pin nets, entry from [um $entry_y0] um up"

# Count cells in the keep-out
set cells 0
foreach inst [$block getInsts] {
  if {$inst eq $pll || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells
    if {$cells <= 10} {
      puts "pll_keepout: cell [$inst getName] ([[$inst getMaster] getName]) at [um [$box xMin]] [um [$box yMin]]"
    }
  }
}

# Count signal wires and vias over the PLL and its halo
set signal_shapes 0
set entry_shapes 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set is_pin_net [expr {[lsearch -exact $pin_nets [$net getName]] >= 0}]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {![inside_keepout $x0 $y0 $x1 $y1]} {
        continue
      }
      if {$is_pin_net && $y0 >= $entry_y0 && $x0 >= $keep_x0 && $x1 <= $keep_x1} {
        incr entry_shapes
        continue
      }
      incr signal_shapes
      if {$signal_shapes <= 10} {
        puts "pll_keepout: signal shape of [$net getName] on [[$path_shape cget -layer] getName] at [um $x0] [um $y0] [um $x1] [um $y1]"
      }
    }
  }
}

# Count supply shapes crossing it
# Only VDD_PLL and VSS may cross, as the PLL's own straps.
set supply_shapes 0
set pll_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      if {[$net getName] in {VDD_PLL VSS}} {
        incr pll_straps
        continue
      }
      incr supply_shapes
      if {$supply_shapes <= 10} {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        puts "pll_keepout: shape of [$net getName] on $layer at [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
}

# Report
puts "pll_keepout: figures: $cells cells, $signal_shapes signal shapes, $supply_shapes other supply shapes in the keep-out; $entry_shapes pin-net entry shapes, $pll_straps VDD_PLL and VSS shapes; $routed_nets routed signal nets"
if {$routed_nets == 0} {
  puts "pll_keepout: no signal net is routed in this database, so only cells and supply shapes were checked"
}
if {$cells == 0 && $signal_shapes == 0 && $supply_shapes == 0 && $pll_straps > 0} {
  puts "pll_keepout: PASS"
  exit 0
}
if {$pll_straps == 0} {
  puts "pll_keepout: no VDD_PLL or VSS shape crosses the PLL"
}
puts "pll_keepout: FAIL"
exit 1
