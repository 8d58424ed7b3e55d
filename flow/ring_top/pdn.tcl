# ring_top power grid

# Connect supplies
# VDD_PLL is the PLL's own rail, so it is created here and reaches no cell.
set pll_supply [odb::dbNet_create $block VDD_PLL]
$pll_supply setSpecial
$pll_supply setSigType POWER
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows and go up to M7 straps, a VDD and VSS
# pair every 10.8 um over the top's rows. A pair every 5.4 um put via stacks
# into the wrap stations' register columns, where the router left 61 shorts
# on M3 (top-route-10), and M5 straps between the rails and M7, as in the
# stops, left channels that pdngen could not repair (PDN-0179). M8 and M9
# carry no signal, so each is a mesh of 1.6 um straps with a pair every
# 5.4 um, 1.1 um apart for the 1.0 um spacing of wide metal. The V6 and V7
# cuts stand 78 nm apart, because pdngen's default array breaks their 45 nm
# spacing. The M8 offset leaves the stops' VDD and VSS M6 straps about
# equally far from an M8 strap of their net, 1.3 to 1.6 um, where the first
# offset left VDD at 2.37% and VSS at 1.62% (top-ir-05).
set m7_pitch 10.8
set mesh_pitch 5.4
set mesh_width 1.6
set mesh_space [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch -offset 2.45
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Stop grid
# Each stop draws about 100 mW through its M6 straps, and the IR analysis
# draws it at the middle of each strap. The top routes almost nothing over
# the stops, so M7 straps stand a pair every 5.4 um there, with one pair
# astride the stop's middle (checked below), where the current enters.
set stop_m7_pitch 5.4
set stop_m7_offset 5.072
define_pdn_grid -name stops -macro -cells ring_stop -voltage_domains CORE
add_pdn_stripe -grid stops -layer M7 -width 0.544 -spacing 0.112 -pitch $stop_m7_pitch -offset $stop_m7_offset
add_pdn_connect -grid stops -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid stops -layers {M7 M8} -cut_pitch 0.078

pdngen

# Check the M7 pair at each stop's middle
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_stop"} {
    continue
  }
  set bbox [$inst getBBox]
  set middle [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  foreach net_name {VDD VSS} {
    set nearest {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box yMin] >= [$bbox yMax] || [$box yMax] <= [$bbox yMin]} {
          continue
        }
        set distance [expr {max([$box xMin] - $middle, $middle - [$box xMax], 0)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest eq {} || $nearest > 200} {
      error "pdn: [$inst getName] has no $net_name M7 strap at its middle"
    }
  }
}

# Cut the core grid at the keep-out
# Every core shape over the PLL and its halo is cut back to the keep-out's
# edge, except the VSS straps on M9, which carry on across it as the PLL's
# ground straps.
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set cut_shapes 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![overlaps $box {*}$keepout]} {
        continue
      }
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
        incr cut_shapes
        continue
      }
      set layer [$box getTechLayer]
      if {$net_name eq "VSS" && [$layer getName] eq "M9"} {
        continue
      }
      set type [$box getWireShapeType]
      if {[$box getDY] > [$box getDX]} {
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] $keep_y0] [list [$box xMin] $keep_y1 [$box xMax] [$box yMax]]]
      } else {
        set pieces [list [list [$box xMin] [$box yMin] $keep_x0 [$box yMax]] [list $keep_x1 [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
          odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 $type
        }
      }
      odb::dbSBox_destroy $box
      incr cut_shapes
    }
  }
}
puts "pdn: cut $cut_shapes core shapes at the keep-out"

# Remove mesh vias that the cut left without metal
# A V7 via just outside the keep-out can join an M8 strap that the cut took
# away over the keep-out. Its own enclosure is then an M8 island 80 nm tall
# on the keep-out's north edge, which broke M8's width and area rules
# (top-route-16). Only V7 and V8 are looked at, because the stacks down to
# the rails and the stops' M6 pins have no strap on their inner layers.
set margin 5000
set near [list [expr {$keep_x0 - $margin}] [expr {$keep_y0 - $margin}] [expr {$keep_x1 + $margin}] [expr {$keep_y1 + $margin}]]
set removed_vias 0
foreach net_name {VDD VSS} {
  set metal {}
  set vias {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![overlaps $box {*}$near]} {
        continue
      }
      if {[$box isVia]} {
        lappend vias $box
      } else {
        lappend metal $box
      }
    }
  }
  foreach box $vias {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ni {M7 M8}} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layers [list [$via getBottomLayer] [$via getTopLayer]]
    foreach shape $metal {
      if {[$shape getTechLayer] in $layers && [$shape xMin] <= $x && [$shape xMax] >= $x \
          && [$shape yMin] <= $y && [$shape yMax] >= $y} {
        set layers [lsearch -all -inline -not -exact $layers [$shape getTechLayer]]
      }
    }
    if {[llength $layers] > 0} {
      puts [format "pdn: %s %s at %.3f %.3f um has no %s" $net_name [$via getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [join [lmap layer $layers {$layer getName}] " or "]]
      odb::dbSBox_destroy $box
      incr removed_vias
    }
  }
}
puts "pdn: removed $removed_vias vias left without metal beside the keep-out"

# Add the PLL's own straps
# A VDD_PLL strap on M9 runs over the PLL in the place of each core VDD strap
# that was cut there, and the VSS straps carry on across it, so seven straps
# of each net cross the PLL.
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
proc pll_straps {net_name cut} {
  global block keepout keep_y0 pll_box
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box xMin] < [$pll_box xMin] || [$box xMax] > [$pll_box xMax]} {
        continue
      }
      if {$cut ? [$box yMax] == $keep_y0 : [overlaps $box {*}$keepout]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -unique -integer -index 0 $straps]
}
set pll_straps [pll_straps VDD 1]
set vss_straps [pll_straps VSS 0]
if {[llength $pll_straps] == 0 || [llength $vss_straps] == 0} {
  error "pdn: [llength $pll_straps] VDD_PLL and [llength $vss_straps] VSS straps over the PLL"
}
set pll_wire [odb::dbSWire_create $pll_supply ROUTED]
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
foreach strap $pll_straps {
  lassign $strap x0 x1
  odb::dbSBox_create $pll_wire $m9 $x0 [$pll_box yMin] $x1 [$pll_box yMax] STRIPE
}

# Join the straps to the PLL's pins
# The PLL is placed R0, so its pin shapes move by its origin alone. A grid of
# single cuts fills each crossing of a strap with a pin of its net.
lassign [$pll getOrigin] pll_x0 pll_y0
set via_pitch 400
set pll_vias 0
foreach pin_name {VDD_PLL VSS} wire [list $pll_wire $vss_wire] straps [list $pll_straps $vss_straps] {
  foreach mpin [[$pll_master findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set y0 [expr {$pll_y0 + [$shape yMin]}]
      set y1 [expr {$pll_y0 + [$shape yMax]}]
      foreach strap $straps {
        lassign $strap x0 x1
        set x0 [expr {max($x0, $pll_x0 + [$shape xMin])}]
        set x1 [expr {min($x1, $pll_x0 + [$shape xMax])}]
        for {set x [expr {$x0 + $via_pitch / 2}]} {$x < $x1} {incr x $via_pitch} {
          for {set y [expr {$y0 + $via_pitch / 2}]} {$y < $y1} {incr y $via_pitch} {
            odb::dbSBox_create $wire $via89 $x $y STRIPE
            incr pll_vias
          }
        }
      }
    }
  }
}
puts "pdn: [llength $pll_straps] VDD_PLL and [llength $vss_straps] VSS straps over the PLL, $pll_vias vias to its pins"

# Place the bumps
# Each rail has a bump on every other M9 strap of its net and every 10.8 um
# along it, so one every 10.8 um each way, and the VSS bumps sit halfway
# between the VDD rows. Each bump is a block pin of 1.6 um on M9. Bumps every
# 21.6 um along the straps left 1.94% on both rails (top-ir-05).
set bump_pitch 10800
set bump_column_step 2
set bump_size 1600
proc bump_pin {net} {
  set terms [$net getBTerms]
  if {[llength $terms] == 0} {
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
  } else {
    set term [lindex $terms 0]
  }
  return [odb::dbBPin_create $term]
}
proc add_bump {net x y} {
  global bump_size m9
  set pin [bump_pin $net]
  set half [expr {$bump_size / 2}]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
}
set core [$block getCoreArea]
set bumps [open $reports/bumps.txt w]
foreach net_name {VDD VSS} shift {0 0.5} {
  set net [$block findNet $net_name]
  set pieces [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend pieces [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
      }
    }
  }
  set count 0
  set index 0
  foreach x [lsort -integer [dict keys $pieces]] {
    if {[incr index] % $bump_column_step != 1 % $bump_column_step} {
      continue
    }
    for {set y [expr {[$core yMin] + round(($shift + 0.5) * $bump_pitch)}]} {$y < [$core yMax]} {incr y $bump_pitch} {
      if {$x > $keep_x0 && $x < $keep_x1 && $y > $keep_y0 && $y < $keep_y1} {
        continue
      }
      set landed 0
      foreach piece [dict get $pieces $x] {
        lassign $piece strap_y0 strap_y1
        if {$y - $bump_size / 2 >= $strap_y0 && $y + $bump_size / 2 <= $strap_y1} {
          set landed 1
        }
      }
      if {!$landed} {
        continue
      }
      add_bump $net $x $y
      puts $bumps [format "%s M9 %.3f %.3f" $net_name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr count
    }
  }
  puts "pdn: $count $net_name bumps"
}

# Feed the PLL from bumps over it
# VDD_PLL's own bump, and a VSS bump, stand on the three straps of their net
# nearest the PLL's middle, midway between the PLL's two pin bars of that net,
# where sign-off draws the PLL's current. A bump is 6.4 um tall, as one pin
# with a shape on each of the three straps.
set bump_height 6400
set pll_middle [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
foreach net [list $pll_supply [$block findNet VSS]] pin_name {VDD_PLL VSS} straps [list $pll_straps $vss_straps] {
  set bars {}
  foreach mpin [[$pll_master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend bars [expr {$pll_y0 + ([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set bars [lsort -integer $bars]
  set bump_y [expr {([lindex $bars 0] + [lindex $bars end]) / 2}]
  set nearest [lrange [lsort -integer -index 0 [lmap strap $straps {
    list [expr {abs([lindex $strap 0] + [lindex $strap 1] - 2 * $pll_middle)}] $strap
  }]] 0 2]
  set pin [bump_pin $net]
  set centres {}
  foreach item $nearest {
    lassign [lindex $item 1] x0 x1
    odb::dbBox_create $pin $m9 $x0 [expr {$bump_y - $bump_height / 2}] $x1 [expr {$bump_y + $bump_height / 2}]
    lappend centres [expr {($x0 + $x1) / 2}]
  }
  $pin setPlacementStatus FIRM
  set bump_x [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
  puts $bumps [format "%s M9 %.3f %.3f" [$net getName] [expr {$bump_x / 1000.0}] [expr {$bump_y / 1000.0}]]
}
close $bumps

# Check every supply net
foreach net {VDD VSS VDD_PLL} {
  check_power_grid -net $net
}
