# Timing ECO on a routed level
source flow/common.tcl
source flow/$::env(DESIGN)/setup.tcl

# Pick the start and result of this pass
# The first pass starts from the detailed route. Its new wires can run long
# around the cells that it placed, so a second pass repairs again on their
# extracted parasitics (the stop's first pass read +5.6 ps after repair and
# -109.3 ps once routed, route-09).
set start 5_route
set result 5_3_eco
set start_markers $reports/route_drc.rpt
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) == 2} {
  set start 5_3_eco
  set result 5_4_eco
  set start_markers $reports/5_3_eco_drc.rpt
}

read_db $build/$start.odb
prepare_design
set block [ord::get_db_block]

# Time on the routed parasitics, extracted in a session of their own
set ::clock_tree_built 1
read_sdc $flow_sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build/$start.spef
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/${result}_start_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/${result}_start_paths.rpt
foreach corner {ss ff} {
  puts [format "eco: $start %s setup wns %.1f tns %.1f hold wns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}

# Record every instance's master and every net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# Repair with the existing cells held in place
# Only new and resized cells move in legalization.
set hold_margin 10
global_route -start_incremental

# Balance the clock first, where the level has a step for it
if {$result eq "5_3_eco" && [file exists flow/$design/eco_clock.tcl]} {
  source flow/$design/eco_clock.tcl
}
repair_design
repair_timing -setup -setup_margin 0

# Free the delay cells for hold repair alone
# With them free from the start, slew repair used an HB1xp67 as a repeater
# on a long wire of the egress, and the stop's setup fell from -21.3 to
# -170.1 ps (route-08's ECO).
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets to route again"

# Take the wires off the nets of the cells beside a new or resized cell
# A cell placed against a neighbour can take the access point of one of its
# pins, and the router then stops with DRT-1231 on a net that no repair
# touched (route-08's ECO, u_links.entry_next[6]/SE).
set reach [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set row_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry [dict get $row_cells [$box yMin]] {
    lassign $entry left right other
    if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr neighbours
        incr touched
      }
    }
  }
}
puts "eco: $neighbours nets of neighbouring cells to route again"

# Take the wires off every net that the router left a marker on
# The report escapes brackets as the database does, so its lines are split
# as plain text, never read as Tcl lists.
set marker_nets {}
set drc_file [open $start_markers]
foreach line [split [read $drc_file] \n] {
  if {[string match "*srcs:*" $line]} {
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[string match net:* $source]} {
        lappend marker_nets [string range $source 4 end]
      }
    }
  }
}
close $drc_file
foreach name [lsort -unique $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: marker net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [llength [lsort -unique $marker_nets]] nets with router markers to route again"
global_route -end_incremental
global_connect

# Route the changed nets
set route_iterations 40
file delete -force $reports/${result}_drc.rpt
if {[catch {detailed_route -output_drc $reports/${result}_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]} {
  write_db $build/${result}_failed.odb
  error "eco: detailed route stopped: $message"
}

# Count the markers
set markers 0
if {[file exists $reports/${result}_drc.rpt]} {
  set drc_file [open $reports/${result}_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $drc_file
}
puts "eco: $markers router markers"
close [open $reports/${result}_drc.rpt a]

# Leave the first pass's markers to the second
# The second pass routes the nets of every marker again. At the top, three
# markers stood between top wires and a stop's blocked edge after the first
# pass (top-route-06).
if {($markers > 0 && $result eq "5_4_eco") || ![design_is_routed]} {
  write_db $build/${result}_failed.odb
  error "eco: detailed route left $markers markers"
}
write_db $build/$result.odb
