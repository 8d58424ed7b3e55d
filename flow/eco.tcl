# Timing ECO on a routed level
source flow/common.tcl
source flow/$::env(DESIGN)/setup.tcl

# Pick the start, result and mode of this pass
# The first pass starts from the detailed route. Its new wires can run long
# around the cells that it placed, so a second pass repairs again on their
# extracted parasitics (the stop's first pass read +5.6 ps after repair and
# -109.3 ps once routed, route-09). The third pass times shift mode, in which
# scan_en and scan_mode switch. The functional constraints hold both
# constant, so the earlier repairs never saw their slew or the hold of the
# scan inputs (top-route-06: 1.50 ns on scan_mode, -104.8 ps from scan_in[16]).
set pass 1
if {[info exists ::env(ECO_PASS)]} {
  set pass $::env(ECO_PASS)
}
set start [dict get {1 5_route 2 5_3_eco 3 5_4_eco} $pass]
set result [dict get {1 5_3_eco 2 5_4_eco 3 5_5_eco} $pass]
set start_markers $reports/${start}_drc.rpt
if {$pass == 1} {
  set start_markers $reports/route_drc.rpt
}
set eco_sdc $flow_sdc
if {$pass == 3} {
  set eco_sdc constraints/$design/shift.sdc
}

read_db $build/$start.odb
prepare_design
source flow/net_names.tcl

# Time on the routed parasitics, extracted in a session of their own
set ::clock_tree_built 1
read_sdc $eco_sdc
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

# Lengthen the port budgets for repair
# A port's budget starts at the register nearest the mean clock arrival, and
# that choice moves as the layout changes. On route-14 the second pass timed
# ring_in_header[40] from a launch 17.6 ps earlier than the final report
# did, and route-16 then missed setup in the final report on rst_n, which
# its passes had timed from an earlier register too. Repair therefore sees
# every port's maximum delay 20 ps longer. The session's own budgets are
# written out and set again with the margin.
set port_margin 20
set budget_file $build/${result}_budgets.sdc
write_sdc -no_timestamp $budget_file
set sdc_file [open $budget_file]
set longer_budgets 0
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^(set_(?:input|output)_delay) ([-0-9.e]+) (.* -max .*)$} $line -> command value options]} {
    eval "$command [expr {$value + [sta::time_sta_ui [expr {$port_margin * 1e-12}]]}] $options"
    incr longer_budgets
  }
}
close $sdc_file
puts "eco: $longer_budgets port budgets $port_margin ps longer for repair"

# Repair with the existing cells held in place
# Only new and resized cells move in legalization.
set hold_margin 10
global_route -start_incremental

# Balance the clock first, where the level has a step for it
if {$pass == 1 && [file exists flow/$design/eco_clock.tcl]} {
  source flow/$design/eco_clock.tcl
}

# Free the test ports that the mode holds for slew repair
# Repair passes over a net with a set value, and the modes hold scan_mode
# and, in the functional mode, scan_en, so their slew stayed through every
# pass (top-route-06: 1.50 ns on scan_mode at the clock root's mux).
set held_ports {}
foreach port [get_ports -quiet {scan_mode scan_en}] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    lappend held_ports $port $value
    unset_case_analysis $port
  }
}
repair_design
source flow/eco_slew.tcl
foreach {port value} $held_ports {
  set_case_analysis $value $port
}

# Repair setup with a margin
# Each pass is timed again on its new wires, and the layout once more on
# sign-off's extraction. route-13 met setup after its second pass and read
# -12.4 ps at SS in the final report (rst_n through an INVx1 into a clock
# gate's enable). With a 10 ps margin, route-17's second pass left every
# path at +11.1 ps or more, and the final report read -2.3 ps on an ingress
# descriptor path whose nets had been routed again.
set setup_margin 25
repair_timing -setup -setup_margin $setup_margin

# Speed up hold buffers on paths near a setup miss
# The tree's hold repair padded paths against clock arrivals that the later
# balancing moved, and repair_timing never resizes a delay cell. On route-12
# two HB4xp67 cells put 210 ps at SS on tx1_ready's path into u_tx1's
# occupancy, which missed setup by 5.1 ps in sign-off with 53 ps of hold
# slack left at FF. Each delay cell on a path within the guard band takes
# the fastest of these cells that keeps the hold margin on every path
# through it. The band covers what the shift-mode pass and sign-off's own
# extraction take later (route-12 met setup after its second pass, then read
# -4.1 ps in the final report and -5.1 ps in sign-off).
proc hold_slack_through {pin} {
  set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}
set setup_guard 15
set trimmed 0
set trim_buffers {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 10000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set cell [$pin instance]
    if {[regexp {^HB[1-4]xp67_} [get_property $cell ref_name]]} {
      lappend trim_buffers [get_full_name $cell]
    }
  }
}
foreach name [lsort -unique $trim_buffers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  regexp {^HB([1-4])xp67_ASAP7_75t_(\w+)$} $master -> size flavor
  set faster_cells [list BUFx2_ASAP7_75t_$flavor]
  for {set step 1} {$step < $size} {incr step} {
    lappend faster_cells HB${step}xp67_ASAP7_75t_$flavor
  }
  set output [get_pins $name/Y]
  foreach faster $faster_cells {
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    if {[hold_slack_through $output] >= $hold_margin * 1e-12} {
      puts "eco: $name $master to $faster"
      incr trimmed
      break
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}
puts "eco: [llength [lsort -unique $trim_buffers]] delay cells on paths within $setup_guard ps of a setup miss, $trimmed made faster"

# Free the delay cells for hold repair alone
# With them free from the start, slew repair used an HB1xp67 as a repeater
# on a long wire of the egress, and the stop's setup fell from -21.3 to
# -170.1 ps (route-08's ECO).
unset_dont_use [get_lib_cells HB*]

# Leave the ports that both modes time out of shift-mode hold repair
# Their hold in shift mode and their setup in the functional mode share one
# window, and this session sees the shift side alone. Padded here, the
# management port lost 74.5 ps of functional setup to one HB4xp67 (the
# top's third pass on top-route-06), so paths from and to the other ports
# are left out. A level with a step that bounds their padding pads them
# after repair instead.
set port_setup_budget {}
if {$pass == 3} {
  set functional_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend functional_inputs $port
    }
  }
  set functional_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend functional_outputs $port
    }
  }
  if {[file exists flow/$design/eco_ports.tcl]} {
    source flow/$design/eco_ports.tcl
  }
  set_false_path -hold -from $functional_inputs
  set_false_path -hold -to $functional_outputs
}
repair_timing -hold -hold_margin $hold_margin
if {[dict size $port_setup_budget] > 0} {
  unset_path_exceptions -hold -from $functional_inputs
  unset_path_exceptions -hold -to $functional_outputs
}

# Pad the hold misses that repair left
# repair_timing -hold gives up on some endpoints with RSZ-0064 although
# setup leaves room (top-route-07's second pass left tx4_ready into u_stop2
# at +0.5 ps at FF, and -0.7 ps in sign-off, with 90 ps of setup slack at
# SS). Each endpoint still below the margin gets a delay cell at its pin,
# grown until hold meets the margin or setup would fail, and taken out
# again if even the smallest breaks setup. A port's pin with a functional
# setup budget takes only the delay cells that add no more than that budget
# to its arrival at SS.
proc worst_slack_at {pin min_max} {
  set ends [find_timing_paths -path_delay $min_max -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}
set pad_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set pad_loads {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
  if {![[$path_end pin] is_top_level_port]} {
    lappend pad_loads [get_full_name [$path_end pin]]
  }
}
proc arrival_at {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -scenes ss -group_path_count 1 -endpoint_path_count 1]
  return [[lindex $ends 0] data_arrival_time]
}
set pads 0
set dropped_pads 0
foreach load_name $pad_loads {
  set load [get_pins $load_name]
  if {[worst_slack_at $load min] >= $hold_margin * 1e-12} {
    continue
  }
  set budget ""
  if {[dict exists $port_setup_budget $load_name]} {
    set budget [dict get $port_setup_budget $load_name]
    set arrival [arrival_at $load]
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $pad_cells 0]] 0] -load_pins [get_pins [get_full_name $load]] \
    -buffer_name hold_pad_${pass}_[incr pads] -net_name hold_pad_${pass}_${pads}_net
  set load_iterm [[sta::sta_to_db_inst [$load instance]] findITerm [lindex [split [get_full_name $load] /] end]]
  set pad_inst [[[$load_iterm getNet] getFirstOutput] getInst]
  set name [$pad_inst getName]
  set cell [get_cells $name]
  set kept ""
  foreach pad $pad_cells {
    replace_cell $cell [lindex [get_lib_cells */$pad] 0]
    if {[worst_slack_at [get_pins $name/Y] max] < 0} {
      break
    }
    if {$budget ne "" && [arrival_at $load] - $arrival > $budget} {
      break
    }
    set kept $pad
    if {[worst_slack_at $load min] >= $hold_margin * 1e-12} {
      break
    }
  }
  if {$kept ne ""} {
    replace_cell $cell [lindex [get_lib_cells */$kept] 0]
    puts [format "eco: %s (%s) before %s, hold %.1f ps" $name $kept [get_full_name $load] [expr {[worst_slack_at $load min] * 1e12}]]
    continue
  }
  set input_net [[$pad_inst findITerm A] getNet]
  set output_net [[$pad_inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $pad_inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $pad_inst
  odb::dbNet_destroy $output_net
  incr dropped_pads
  puts "eco: no delay cell fits before [get_full_name $load] without a setup miss"
}
puts "eco: [expr {$pads - $dropped_pads}] delay cells added at hold misses that repair left, $dropped_pads left without"

# Move the new hold buffers beside their loads
# The pass times a new net without its wire, so a hold buffer left at its
# driver looked free while it drove the whole wire. On route-11 one at a
# ring input drove 13.2 fF across half the stop in 231 ps, and that port's
# path missed setup by 14.7 ps in sign-off. Beside its loads a buffer drives
# a short wire, and the long one stays with the stronger driver before it.
# A chain of buffers settles from its loads back, one buffer a round. A
# buffer within 10 um of its loads stays, so that the pads at the SRAMs'
# pins keep their spread. Buffers inside a module carry its path in their
# names (route-12: 158 of 189, u_hop/hold*). The tree step's hold buffers
# move too when they stand over 40 um from their loads, because one of them
# at ring_in_header[40] drove 12.5 fF across half the stop and left that
# path 2.0 ps short of setup (route-14). Those move only when they stand on
# a path within 40 ps of a setup miss: moving all of them over 40 um took
# 342 moves, and the incremental global route of the 4,500 nets that
# followed had not ended after 90 minutes (route-15). The band is wide
# because a port's budget follows the register nearest the mean clock
# arrival, and that choice can move by some 20 ps between passes
# (route-14's second pass read +15.6 ps on that path, with 17.6 ps less
# launch latency than the final report). A moved buffer leaves the record
# of existing cells, so that it is legalized and its nets are routed again.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set move_guard 40
set near_miss_cells {}
foreach path_end [find_timing_paths -path_delay max -slack_max $move_guard -group_path_count 10000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    dict set near_miss_cells [get_full_name [$pin instance]] 1
  }
}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    lappend hold_buffers $inst
  }
}
set moved_buffers 0
for {set round 0} {$round < 8} {incr round} {
  foreach inst $hold_buffers {
    set loads {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {int($x / [llength $loads])}]
    set y [expr {int($y / [llength $loads])}]
    set existing [dict exists $masters [$inst getName]]
    if {$existing && ![dict exists $near_miss_cells [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] buffer_x buffer_y
    set hold_reach [expr {($existing ? 40 : 10) * $dbu}]
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $hold_reach} {
      $inst setLocation $x $y
      dict unset masters [$inst getName]
      incr moved_buffers
    }
  }
}
puts "eco: [llength $hold_buffers] hold buffers, $moved_buffers moves beside their loads"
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
# as plain text, never read as Tcl lists. A marker against a fixed shape
# came back on the same net after it alone was routed again (top-route-06,
# east_out_payload[259] beside u_stop4's edge), so the nets that pass within
# a micron of a marker, by their global route guides, are routed again as
# well to give it room.
set marker_nets {}
set marker_boxes {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set drc_file [open $start_markers]
foreach line [split [read $drc_file] \n] {
  if {[string match "*srcs:*" $line]} {
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[string match net:* $source]} {
        lappend marker_nets [string range $source 4 end]
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend marker_boxes [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] {expr {round($value * $dbu)}}]
  } elseif {[string trim $line] ne "" && ![string match "violation type*" $line]} {
    error "eco: marker report line not understood: $line"
  }
}
close $drc_file
foreach name [lsort -unique $marker_nets] {
  set net [$block findNet $name]

  # Take the name that net_names.tcl gave the net
  # The router's report precedes the rename (top-route-09:
  # scan_en_leaf_38_13_0, which shares its buffer's name).
  if {$net eq "NULL"} {
    set net [$block findNet ${name}_net]
  }
  if {$net eq "NULL"} {
    error "eco: marker net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
set near_markers 0
if {[llength $marker_boxes] > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach marker $marker_boxes {
        lassign $marker left bottom right top
        if {[$box xMin] <= $right && [$box xMax] >= $left && [$box yMin] <= $top && [$box yMax] >= $bottom} {
          set near 1
        }
      }
    }
    if {$near} {
      odb::dbWire_destroy [$net getWire]
      incr near_markers
      incr touched
    }
  }
}
puts "eco: [llength [lsort -unique $marker_nets]] nets with router markers and $near_markers nets beside them to route again"
global_route -end_incremental
global_connect

# Count the nets left without wires
# Repair can replace a net whole, so its nets are counted here, not above.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

# Route the changed nets, each try in a session of its own
# The router can stop with DRT-1231 on a pin of a net that it left routed,
# although nothing near the pin changed (route-10: u_tx1.entry0_data[59]/SE,
# and the same with no repair at all). With that net's wire taken off, the
# route passes the pin. A second route in the same session kept the first
# one's 4,158 markers and ended its first pass with 12,125, so each try
# starts afresh from the database written here.
write_db $build/${result}_unrouted.odb
set ::env(ECO_PASS) $pass
set ::env(ECO_RESULT) $result
set route_tries 4
for {set try 1} {1} {incr try} {
  if {![catch {exec openroad -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr} message options]} {
    break
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $try == $route_tries} {
    error "eco: detailed route stopped on try $try: $message"
  }
}
file delete $build/${result}_unrouted.odb
