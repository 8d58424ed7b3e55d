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
# Rails on M1 and M2 follow the rows, M7 straps cross the stops and the
# top's rows, and M8 and M9 form the mesh under the bumps. The rails go up to
# M7 at every strap. M8 carries no signal, so it has a second strap of each
# net between the mesh's own, which brought VDD from 2.10% to 1.96% and VSS
# from 2.09% to 1.98% on top-route-11's layout (top-ir-03). M7 straps every
# 5.4 um for each net put via stacks into the wrap stations' register
# columns, where the router left 61 shorts on M3 (top-route-10), and M5
# straps between the rails and M7, as in the stops, left channels that
# pdngen could not repair (PDN-0179). The V6 and V7 cuts stand 78 nm apart,
# because pdngen's default array breaks their 45 nm spacing.
set m7_pitch 10.8
set mesh_pitch 21.6
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch $mesh_pitch -offset 9.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Stop grid
# Each stop carries its supply on M6 straps, which the M7 straps join by vias.
# The vias stand 78 nm apart, because pdngen's default breaks V6 spacing.
define_pdn_grid -name stops -macro -cells ring_stop -voltage_domains CORE
add_pdn_connect -grid stops -layers {M6 M7} -cut_pitch 0.078

pdngen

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

# Add the PLL's own straps
# A band of VDD_PLL straps on M9 runs over the PLL in the place of each core
# VDD strap that was cut there, and a band of VSS straps joins each VSS strap
# that crosses it. M9 has 0.4 ohm a square, so on single 1.6 um straps fed by
# one 1.6 um bump the PLL rail dropped 7.0% and VSS 4.2% at the PLL, against
# 2% (top-route-08). Each band is three straps of 2 um at 1 um spacing,
# because M9 is at most 2 um wide and 8 um straps broke that rule
# (top-route-11). The middle VSS strap covers the core strap under it.
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
set band_straps 3
set band_strap_width 2000
set band_space 1000
set band_pitch [expr {$band_strap_width + $band_space}]
set band_width [expr {$band_straps * $band_pitch - $band_space}]
proc band {centre} {
  global band_straps band_strap_width band_pitch band_width
  set straps {}
  for {set index 0} {$index < $band_straps} {incr index} {
    set x0 [expr {$centre - $band_width / 2 + $index * $band_pitch}]
    lappend straps [list $x0 [expr {$x0 + $band_strap_width}]]
  }
  return $straps
}
set pll_wire [odb::dbSWire_create $pll_supply ROUTED]
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set pll_centres {}
set vss_centres {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box yMax] == $keep_y0 \
        && [$box xMin] >= [$pll_box xMin] && [$box xMax] <= [$pll_box xMax]} {
      lappend pll_centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
foreach box [$vss_wire getWires] {
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [overlaps $box {*}$keepout] \
      && $centre > [$pll_box xMin] && $centre < [$pll_box xMax]} {
    lappend vss_centres $centre
  }
}
if {[llength $pll_centres] == 0 || [llength $vss_centres] == 0} {
  error "pdn: [llength $pll_centres] VDD_PLL and [llength $vss_centres] VSS bands over the PLL"
}

# Move the VDD_PLL bands toward the PLL's middle
# Sign-off draws the PLL's current at the middle of its pin bars. With the
# nearest VDD_PLL strap 2.8 um from there, the M8 bar between them took half
# of a 2.14% drop, so each VDD_PLL band moves toward the middle until it
# stands one space from the VSS band beside it.
set pll_middle [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set band_clearance [expr {$band_width + $band_space}]
set pll_centres [lmap centre $pll_centres {
  set moved $pll_middle
  foreach vss_centre $vss_centres {
    if {abs($moved - $vss_centre) < $band_clearance} {
      set side [expr {$centre < $vss_centre ? -1 : 1}]
      set moved [expr {$vss_centre + $side * $band_clearance}]
    }
  }
  set moved
}]
set pll_bands [lmap centre $pll_centres {band $centre}]
set vss_bands [lmap centre $vss_centres {band $centre}]
set pll_straps [concat {*}$pll_bands]
set vss_straps [concat {*}$vss_bands]
foreach strap $pll_straps {
  lassign $strap x0 x1
  odb::dbSBox_create $pll_wire $m9 $x0 [$pll_box yMin] $x1 [$pll_box yMax] STRIPE
}
foreach strap $vss_straps {
  lassign $strap x0 x1
  odb::dbSBox_create $vss_wire $m9 $x0 [$pll_box yMin] $x1 [$pll_box yMax] STRIPE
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
# Each rail has a bump on every other M9 strap of its net, every 43.2 um along
# it, and the VSS bumps sit halfway between the VDD rows. Each bump is a block
# pin of 1.6 um on M9.
set bump_pitch 43200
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
  set columns {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set count 0
  set index 0
  foreach column [lsort -integer -index 0 -unique $columns] {
    lassign $column x strap_y0 strap_y1
    if {[incr index] % 2 == 0} {
      continue
    }
    for {set y [expr {[$core yMin] + round(($shift + 0.5) * $bump_pitch)}]} {$y < [$core yMax]} {incr y $bump_pitch} {
      if {$y - $bump_size / 2 < $strap_y0 || $y + $bump_size / 2 > $strap_y1} {
        continue
      }
      if {$x > $keep_x0 && $x < $keep_x1 && $y > $keep_y0 && $y < $keep_y1} {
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
# VDD_PLL's own bump, and a VSS bump, stand on the band of their net nearest
# the PLL's middle, midway between the PLL's two pin bars of that net. A bump is
# 6.4 um tall and lands on every strap of the band, as one pin with a shape
# per strap, since M9 cannot be wider than 2 um under it.
set bump_height 6400
foreach net [list $pll_supply [$block findNet VSS]] pin_name {VDD_PLL VSS} bands [list $pll_bands $vss_bands] {
  set bars {}
  foreach mpin [[$pll_master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend bars [expr {$pll_y0 + ([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set bars [lsort -integer $bars]
  set bump_y [expr {([lindex $bars 0] + [lindex $bars end]) / 2}]
  set pin [bump_pin $net]
  set band [lindex [lsort -real -index 0 [lmap band $bands {list [expr {abs([lindex $band 0 0] + [lindex $band end 1] - 2 * $pll_middle)}] $band}]] 0 1]
  foreach strap $band {
    lassign $strap x0 x1
    odb::dbBox_create $pin $m9 $x0 [expr {$bump_y - $bump_height / 2}] $x1 [expr {$bump_y + $bump_height / 2}]
  }
  $pin setPlacementStatus FIRM
  set bump_x [expr {([lindex $band 0 0] + [lindex $band end 1]) / 2}]
  puts $bumps [format "%s M9 %.3f %.3f" [$net getName] [expr {$bump_x / 1000.0}] [expr {$bump_y / 1000.0}]]
}
close $bumps

# Check every supply net
foreach net {VDD VSS VDD_PLL} {
  check_power_grid -net $net
}
