# Floorplan and scan checks of the placed stop
source flow/common.tcl
source flow/ring_stop/setup.tcl

set database $build/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# Report one check
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Sort instances into macros, taps, flops and the rest
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops {}
set plain_flops {}
set lockups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[string match DLL* $name] && [string match scan_lockup_* [$inst getName]]} {
    lappend lockups $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend plain_flops $inst
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Utilization, cells with taps and macros over the core
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {100 * $target_utilization - $utilization_tolerance}]
set high [expr {100 * $target_utilization + $utilization_tolerance}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f" \
    $utilization $cell_area $macro_area $core_area [expr {100 * $target_utilization}] $utilization_tolerance]

# Macro orientation, placement and overlap
set expected $stop_macros
verdict macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected expected"
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict macro/[$inst getName] [expr {$orient in {R0 MY} && $inside && $fixed}] \
    "orientation $orient, inside the core $inside, fixed $fixed"
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getId] > [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Pin-facing edge of each macro
# A macro's signal pins are on its west edge in R0 and on its east edge in MY,
# and each must face a channel or the hop column, not another macro's back.
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  set probe [expr {round(2.0 * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $probe}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $probe}]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {$x0 < [$o xMax] && [$o xMin] < $x1 && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      incr blocked
      puts "check_floorplan: pins of [$inst getName] face [$other getName]"
    }
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    incr blocked
    puts "check_floorplan: pins of [$inst getName] face the core edge"
  }
}
verdict macro_pin_channels [expr {$blocked == 0}] "$blocked macros whose pins face no channel"

# Keep-outs around macros
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$c xMax] && [$c yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$c yMax]} {
      incr intruders
      break
    }
  }
}
verdict macro_keepout [expr {$intruders == 0}] "$intruders cells inside a macro or its halo of $macro_halo_x x $macro_halo_y um"

# Ring stages in the column at the centre
# The column runs between the inner edges of the ingress and egress macros.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set column_west [$core xMin]
set column_east [$core xMax]
foreach m $macros {
  set box [$m getBBox]
  if {[$box xMax] <= $middle && [$box xMax] > $column_west} {
    set column_west [$box xMax]
  }
  if {[$box xMin] >= $middle && [$box xMin] < $column_east} {
    set column_east [$box xMin]
  }
}
source flow/ring_stop/ring_registers.tcl
lassign [ring_stage_registers $block 3] stage_a stage_b constant_outputs
set inside 0
set total 0
set sum 0.0
foreach entry [concat $stage_a $stage_b] {
  set inst [lindex $entry 1]
  incr total
  set box [$inst getBBox]
  set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  if {[$box xMin] >= $column_west && [$box xMax] <= $column_east} {
    incr inside
  }
}
set centre [expr {$total > 0 ? $sum / $total / $dbu : 0}]
set core_centre [expr {double($middle) / $dbu}]
verdict hop_column [expr {$total > 0 && $inside == $total && abs($centre - $core_centre) < 10}] \
  [format "%d of %d stage A and B registers between %.1f and %.1f um, centred at %.1f um (core centre %.1f um)" \
    $inside $total [expr {double($column_west) / $dbu}] [expr {double($column_east) / $dbu}] $centre $core_centre]

# Pin edges
set die [$block getDieArea]
set wrong {}
set unequal 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend wrong "$name unplaced"
    }
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge none
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  }
  set want none
  switch -glob $name {
    ring_in_*  { set want west }
    ring_out_* { set want east }
    rx*        -
    tx*        { set want north }
    clk        -
    rst_n      -
    scan_*     -
    stop_id*   { set want south }
    VDD        -
    VSS        { continue }
  }
  if {$edge ne $want} {
    lappend wrong "$name on $edge, wanted $want"
  }
  if {[string match ring_in_* $name]} {
    set partner [$block findBTerm [string map {ring_in_ ring_out_} $name]]
    if {$partner eq "NULL" || [llength [$partner getBPins]] == 0} {
      incr unequal
    } else {
      set other [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
      if {[$other yMin] != [$box yMin] || [[$other getTechLayer] getName] ne [[$box getTechLayer] getName]} {
        incr unequal
      }
    }
  }
}
verdict pin_edges [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
verdict ring_pin_heights [expr {$unequal == 0}] "$unequal ring bits whose ring_out pin is not at the ring_in pin's height and layer"

# Routing layers against the specification's limits
set limits_file signoff/ring_stop.limits.toml
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer]} {
  verdict routing_limits 0 "cannot read top_layer and top_supply_layer from $limits_file"
} else {
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
  set flow_level [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
  verdict flow_signal_layer [expr {$flow_level <= $top_level}] "the flow routes signals up to $max_signal_layer, limit $top_layer"
  set high_pins 0
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_pins [[$box getTechLayer] getName]
          if {$level != $supply_level} {
            incr high_pins
          }
        } elseif {$level > $top_level} {
          incr high_pins
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_pins]
  verdict pin_layers [expr {$high_pins == 0 && $supply_layers eq $top_supply_layer}] \
    "$high_pins pins off their layer, supply pins on $supply_layers (limit $top_supply_layer)"
  set high_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          continue
        }
        if {[$layer getRoutingLevel] > $supply_level} {
          incr high_wires
        }
      }
    }
  }
  verdict grid_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $top_supply_layer"
}

# Scan flops only, synchronizers aside
set strays {}
foreach inst $plain_flops {
  if {[lsearch -glob $scan_exempt [$inst getName]] < 0} {
    lappend strays [$inst getName]
  }
}
verdict scan_flops [expr {[llength $strays] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $strays] plain flops outside synchronizers [lrange $strays 0 4]"

# Follow a net forward through buffers and inverters to the pins it reaches
proc reached_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # Pass through buffers, and through the lockup latch that ends a chain
    if {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[reached_pins [$out getNet]]
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins $bterm
  }
  return $pins
}

# Scan enable on every scan flop
# Clock gates take it as their test enable.
set scan_port [$block findBTerm scan_en]
set enabled 0
set gates_enabled 0
if {$scan_port ne "NULL"} {
  foreach pin [reached_pins [$scan_port getNet]] {
    if {[catch {[$pin getMTerm] getName} pin_name] || $pin_name ne "SE"} {
      continue
    }
    set cell [[[$pin getInst] getMaster] getName]
    if {[string match SDFH* $cell]} {
      incr enabled
    } elseif {[string match ICG* $cell]} {
      incr gates_enabled
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
verdict scan_enable [expr {$enabled == [llength $flops]}] "$enabled of [llength $flops] scan flops get scan_en"
verdict clock_gate_test_enable [expr {$gates_enabled == $gates}] "$gates_enabled of $gates clock gates get scan_en"

# Trace each chain from scan_in to scan_out
array set on_chain {}
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ends_out 0
  set last ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach pin [reached_pins $net] {
      if {[catch {[$pin getMTerm] getName} pin_name]} {
        if {[$pin getName] eq "scan_out\[$chain\]"} {
          set ends_out 1
        }
        continue
      }
      set inst [$pin getInst]
      if {$pin_name eq "SI" && ![info exists on_chain([$inst getId])]} {
        set on_chain([$inst getId]) $chain
        set last [$inst getName]
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  set on_sync [expr {$last ne "" && [lsearch -glob $scan_exempt $last] >= 0}]
  verdict scan_chain_$chain [expr {$length > 0 && $ends_out && !$on_sync}] \
    "$length flops from scan_in\[$chain\] to scan_out\[$chain\], ends on [expr {$last eq "" ? "nothing" : $last}]"
  incr traced $length
}
verdict scan_lockups [expr {[llength $lockups] == $scan_chains}] "[llength $lockups] lockup latches for $scan_chains chains"
verdict scan_coverage [expr {$traced == [llength $flops]}] "$traced of [llength $flops] scan flops on a chain"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
