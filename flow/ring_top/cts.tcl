# ring_top clock tree
source flow/common.tcl
source flow/clock_leaves.tcl
source flow/ring_top/setup.tcl

read_db $build/3_place.odb
prepare_design
read_sdc $flow_sdc
set block [ord::get_db_block]

# Estimate clock wires on M6
# The platform's clock estimate is 51 ohm/um, while the long trunks of this
# tree run on M4 to M7 at 12 to 20 ohm/um.
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# Read the stop's internal latency
# The top's registers are balanced to a stop's clk pin arrival plus the
# stop's mean internal latency, taken midway between the shortest and longest
# clock tree paths of its timing view at the slow corner.
set stop_lib [open $stop_views/ring_stop_ss.lib]
set stop_text [read $stop_lib]
close $stop_lib
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $stop_text -> stop_tree($kind)]} {
    error "cts: no ${kind}_clock_tree_path in $stop_views/ring_stop_ss.lib"
  }
}
set stop_latency [expr {($stop_tree(min) + $stop_tree(max)) / 2.0}]
puts [format "cts: stop tree %.1f to %.1f ps, balanced to %.1f ps" $stop_tree(min) $stop_tree(max) $stop_latency]

# Find the core clock root
# The clock root's mux drives the stops' clk pins, the top's registers and
# the port buffer of core_clk_out.
set root_net [[[$block findInst u_stop0] findITerm clk] getNet]
set root_driver [$root_net getFirstOutput]
lassign [[$root_driver getInst] getLocation] root_x root_y
puts "cts: core clock root [$root_net getName] from [[$root_driver getInst] getName]"

# Take the stops' clk pins and core_clk_out off the root
set stop_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop"} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $root_net} {
      error "cts: [$inst getName]/clk is not on [$root_net getName]"
    }
    $pin disconnect
    lappend stop_pins $pin
  }
}
set forward_buffer [[[[$block findBTerm core_clk_out] getNet] getFirstOutput] getInst]
[$forward_buffer findITerm A] disconnect
puts "cts: took [llength $stop_pins] stop clk pins and [$forward_buffer getName] off the root"

# Add a buffer between two nets
proc add_clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Buffer the root
# The clock root's mux is a small cell, so one strong buffer beside it takes
# the stop tree and the register chains. The tree's buffers are SLVT, because
# the LVT trunk took 342 to 353 ps of the 300 ps budget to a stop's pin.
set clock_buffer BUFx24_ASAP7_75t_SL
set core_root_net [add_clock_buffer clkbuf_core_root $clock_buffer $root_net $root_x $root_y]

# Add a chain of buffers along a straight line, the last one at its end
proc add_clock_chain {name master input_net x0 y0 x1 y1 stages} {
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [add_clock_buffer ${name}_$stage $master $net $x $y]
  }
  return $net
}

# Build the stop tree
# Each column holds a top-row stop and the rotated stop below it, whose clk
# pins face each other across the spine. A buffer midway between them drives
# both pins, a branch buffer midway between two columns drives both column
# buffers, and a chain from the root reaches each branch with a buffer at
# most every 100 um. Both halves get the same number of stages, so every stop
# pin is the same number of buffers and about the same wire from the root.
set column_buffer BUFx16f_ASAP7_75t_SL
set stage_length 100000
foreach column {0 1 2 3} {
  set pins [list [[$block findInst u_stop$column] findITerm clk] [[$block findInst u_stop[expr {7 - $column}]] findITerm clk]]
  lassign [[lindex $pins 0] getAvgXY] found x0 y0
  lassign [[lindex $pins 1] getAvgXY] found x1 y1
  set column_pins($column) $pins
  set column_x($column) [expr {($x0 + $x1) / 2}]
  set column_y($column) [expr {($y0 + $y1) / 2}]
}
set longest 0
foreach side {west east} columns {{0 1} {2 3}} {
  lassign $columns first second
  set branch_x($side) [expr {($column_x($first) + $column_x($second)) / 2}]
  set branch_y($side) [expr {($column_y($first) + $column_y($second)) / 2}]
  set longest [expr {max($longest, abs($branch_x($side) - $root_x) + abs($branch_y($side) - $root_y))}]
}
set trunk_stages [expr {int(ceil(double($longest) / $stage_length))}]

# Place the stop tree's root midway between the branches
# At the clock root's mux, 18 um west of the middle, the east chain was 36 um
# longer than the west one.
set stop_root_x [expr {($branch_x(west) + $branch_x(east)) / 2}]
set stop_root_net [add_clock_buffer clkbuf_stop_root $clock_buffer $core_root_net $stop_root_x $root_y]
foreach side {west east} columns {{0 1} {2 3}} {
  set branch_net [add_clock_chain clkbuf_stop_$side $clock_buffer $stop_root_net $stop_root_x $root_y \
    $branch_x($side) $branch_y($side) $trunk_stages]
  foreach column $columns {
    set column_net [add_clock_buffer clkbuf_stop_column$column $column_buffer $branch_net $column_x($column) $column_y($column)]
    foreach pin $column_pins($column) {
      $pin connect $column_net
    }
  }
  puts [format "cts: %s branch at %.1f %.1f um, %d stages from the root, columns %s" $side \
    [expr {$branch_x($side) / 1000.0}] [expr {$branch_y($side) / 1000.0}] $trunk_stages $columns]
}

# Give the stop tree's nets twice the spacing
# The tree builder spaces its own trunks so, but this script places the stop
# tree. In the east branch a branch buffer's input and output nets ran side
# by side on M4 for 70 um, and their 7.6 fF of coupling, twice the west
# nets' capacitance, made the east columns late (top-route-16).
set tech [ord::get_db_tech]
set stop_tree_rule [odb::dbTechNonDefaultRule_create $block stop_tree]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set layer_rule [odb::dbTechLayerRule_create $stop_tree_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
foreach net [$block getNets] {
  if {[string match clknet_clkbuf_stop_* [$net getName]]} {
    $net setNonDefaultRule $stop_tree_rule
  }
}

# Split the registers into groups by place
# One tree over the whole die, whose ends hold the two wrap stations, gave
# leaves 1,000 um from their parents and 2.7 ns of skew, and one tree for
# each half still 870 ps, because the tree builder hangs a tall column of
# registers and a few far ones on one H-tree. The die is cut into columns
# about 110 um wide and three bands (north ports, spine, south ports), and
# each group gets a tap buffer at the centre of its registers, reached from
# the root by a chain with a buffer at most every 100 um.
set die_right [[$block getDieArea] xMax]
set group_columns 8
set band_south [[[$block findInst u_stop7] getBBox] yMax]
set band_north [[[$block findInst u_stop0] getBBox] yMin]
set register_loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
    lappend register_loads $iterm
  }
}
set groups {}
foreach iterm $register_loads {
  lassign [$iterm getAvgXY] found x y
  set column [expr {min($group_columns - 1, $x * $group_columns / $die_right)}]
  set band [expr {$y < $band_south ? "south" : ($y > $band_north ? "north" : "spine")}]
  set group ${band}$column
  if {$group ni $groups} {
    lappend groups $group
    set members($group) {}
    set sum_x($group) 0.0
    set sum_y($group) 0.0
  }
  lappend members($group) $iterm
  set sum_x($group) [expr {$sum_x($group) + $x}]
  set sum_y($group) [expr {$sum_y($group) + $y}]
}
set tap_nets {}
foreach group $groups {
  set count [llength $members($group)]
  set tap_x [expr {$sum_x($group) / $count}]
  set tap_y [expr {$sum_y($group) / $count}]
  set stages [expr {max(1, int(ceil((abs($tap_x - $root_x) + abs($tap_y - $root_y)) / $stage_length)))}]
  set tap_net [add_clock_chain clkbuf_${group}_tap $clock_buffer $core_root_net $root_x $root_y $tap_x $tap_y $stages]
  foreach iterm $members($group) {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  set group_instances($group) [lmap iterm $members($group) {$iterm getInst}]
  puts [format "cts: group %s tap at %.1f %.1f um, %d stages, %d registers" $group [expr {$tap_x / 1000.0}] \
    [expr {$tap_y / 1000.0}] $stages $count]
}

# Bring core_clk_out from the root like a register group
# The line and management ports are timed against core_clk_out at its pin,
# so its port buffer gets a chain of its own from the root, and the balance
# below takes the pin as one more group. The pin then sees the clock at the
# top registers' latency, at every corner alike.
lassign [$forward_buffer getLocation] forward_x forward_y
set forward_stages [expr {max(1, int(ceil((abs($forward_x - $root_x) + abs($forward_y - $root_y)) / double($stage_length))))}]
set forward_net [add_clock_chain clkbuf_forward_tap $clock_buffer $core_root_net $root_x $root_y $forward_x $forward_y $forward_stages]
[$forward_buffer findITerm A] connect $forward_net
puts [format "cts: core_clk_out through %s, %d stages from the root" [$forward_buffer getName] $forward_stages]

# Buffer the reference clock from its port to the PLL
# The port alone drove 422 um of wire to the PLL and the clock root's mux.
# A buffer at the port and one at least every 100 um carry it instead, the
# last beside the clock root's mux, outside the PLL's keep-out.
set reference_port [$block findBTerm ref_clk]
set reference_port_net [$reference_port getNet]
set reference_loads [$reference_port_net getITerms]
set port_box [[lindex [$reference_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
foreach iterm $reference_loads {
  if {[[$iterm getInst] getName] ne "u_pll"} {
    lassign [$iterm getAvgXY] found load_x load_y
  }
}
set reference_buffer BUFx12f_ASAP7_75t_L
set reference_stages [expr {int(ceil((abs($load_x - $port_x) + abs($load_y - $port_y)) / double($stage_length)))}]
set reference_chain_net [add_clock_buffer clkbuf_ref_port $reference_buffer $reference_port_net $port_x $port_y]
set reference_chain_net [add_clock_chain clkbuf_ref $reference_buffer $reference_chain_net $port_x $port_y $load_x $load_y $reference_stages]
foreach iterm $reference_loads {
  $iterm disconnect
  $iterm connect $reference_chain_net
}
puts [format "cts: ref_clk buffered at its port and %d times to the PLL" $reference_stages]

# Buffer the shift clock from its port to the clock root
# Placement repair left scan_clk on a chain of BUFx2 and BUFx3 cells, 136 ps
# at FF from the west edge to the clock root's mux. Both the shift clock's
# budget register and every stop's clk pin lie behind that chain, but a
# budget from a register gets no reconvergence credit, so the chain's early
# and late delays counted against hold in full (top-route-07: tx4_ready into
# u_stop2 missed hold by 22.2 ps in shift mode at FF and by 0.7 ps in the
# functional mode). The repair buffers are taken out, and a strong SLVT
# chain with one buffer at least every 100 um takes their place.
set shift_port_net [[$block findBTerm scan_clk] getNet]
set shift_loads {}
set shift_net $shift_port_net
set removed_buffers 0
while {1} {
  set next_net ""
  foreach iterm [$shift_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && $next_net eq ""} {
      set next_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed_buffers
    } else {
      lappend shift_loads $iterm
    }
  }
  if {$shift_net ne $shift_port_net} {
    foreach iterm $shift_loads {
      if {[$iterm getNet] eq $shift_net} {
        $iterm disconnect
      }
    }
    odb::dbNet_destroy $shift_net
  }
  if {$next_net eq ""} {
    break
  }
  set shift_net $next_net
}
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [centre_of $shift_loads] load_x load_y
set shift_buffer BUFx16f_ASAP7_75t_SL
set shift_stages [expr {int(ceil((abs($load_x - $port_x) + abs($load_y - $port_y)) / double($stage_length)))}]
set shift_chain_net [add_clock_buffer clkbuf_scan_port $shift_buffer $shift_port_net $port_x $port_y]
set shift_chain_net [add_clock_chain clkbuf_scan $shift_buffer $shift_chain_net $port_x $port_y $load_x $load_y $shift_stages]
foreach iterm $shift_loads {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $shift_chain_net
}
puts [format "cts: scan_clk's %d repair buffers replaced by one at its port and %d to the clock root" $removed_buffers $shift_stages]

# Build the register trees of both clocks from BUFx12f and larger
# The tree builder gets the tap nets and the reference clock's net only, so
# the chains and the stop tree are left as they are.
foreach inst [$block getInsts] {
  if {[string match u_pll_ctrl/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set reference_net [[$inst findITerm CLK] getNet]
    break
  }
}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
  -clk_nets [concat $tap_nets [list [$reference_net getName]]] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 40

# Buffer flops on branch nets, split wide leaves, bring buffers to the flops
buffer_branch_flops $block
split_wide_leaves $block 30000 4
move_leaf_buffers $block 20000

# Legalize the tree buffers
# The clocks are propagated here and the constraints read again only after
# balancing, because a port delay with a reference pin can't be replaced.
detailed_placement -max_displacement {1000 200}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean clock arrival of the rising edge at the slow corner, in ps
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found 0
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \S+ core_clk(_out)? \^ \(clock prop\)} [$path tag]]} {
        set total [expr {$total + [$path arrival] * 1e12}]
        set found 1
        break
      }
    }
    $paths finish
    if {!$found} {
      error "cts: no core_clk arrival at [get_full_name $pin]"
    }
  }
  expr {$total / [llength $pins]}
}

proc stop_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == ring_stop"] -filter "name == clk"
}

# Collect each group's register clock pins for the timer
foreach group $groups {
  set group_pins($group) {}
  foreach inst $group_instances($group) {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend group_pins($group) [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

set group_pins(forward) [list [sta::get_port_pin [get_ports core_clk_out]]]

# Balance the register groups to the stops' flops
# The target is a stop pin's arrival plus the stop's latency and the
# registers' lag, or the latest group that hangs on the root if that is
# later. Delay comes from one chain of delay buffers beside the root that
# every group shares, since a chain of its own for each group put 211 delay
# buffers into one row beside the keep-out, where the core VDD rail's drop
# peaked (top-route-13). Each group hangs on the chain through a delay buffer
# of its own, which drives the group chain's first wire, so every buffer of
# the chain carries about the same load and delay wherever the groups hang.
# Each group first takes the chain's output that an estimated step puts
# nearest the target. The rounds after that move each item that stands
# more than the tolerance off one buffer along the chain. An item that
# would turn back settles at the nearer of its last two places, so the loop
# ends. The delay buffers are SLVT like the
# stop's tree, because LVT chains, balanced at SS, left the top's registers
# ahead of the stops' flops at FF, and every line port into a stop then
# missed hold by up to 45.6 ps (35.9 with SLVT).
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_estimate 24.0
set balance_tolerance 12.0
set delay_chain [list $core_root_net]
proc delay_chain_net {depth} {
  global delay_chain delay_buffer root_x root_y row_height
  while {[llength $delay_chain] <= $depth} {
    # Spread the chain over four rows above the root
    set index [llength $delay_chain]
    set y [expr {$root_y + 2 * $row_height * (($index - 1) % 4)}]
    lappend delay_chain [add_clock_buffer clkbuf_delay_$index $delay_buffer [lindex $delay_chain end] $root_x $y]
  }
  lindex $delay_chain $depth
}
proc hang_on_delay_chain {item depth} {
  global delay_buffer root_x root_y
  set block [ord::get_db_block]
  if {$item eq "stop"} {
    set input [[$block findInst clkbuf_stop_root] findITerm A]
  } else {
    set driver [$block findInst clkbuf_${item}_delay]
    if {$driver eq "NULL"} {
      set tap_input [[$block findInst clkbuf_${item}_tap_1] findITerm A]
      $tap_input disconnect
      $tap_input connect [add_clock_buffer clkbuf_${item}_delay $delay_buffer [delay_chain_net $depth] $root_x $root_y]
      return
    }
    set input [$driver findITerm A]
  }
  $input disconnect
  $input connect [delay_chain_net $depth]
}

set balance_groups [concat $groups forward]
foreach item [concat stop $balance_groups] {
  set depth($item) 0
  set direction($item) 0
  set settled($item) 0
}
for {set round 0} {$round < 40} {incr round} {
  set arrival(stop) [expr {[mean_arrival [stop_clock_pins]] + $stop_latency}]
  foreach group $balance_groups {
    set arrival($group) [mean_arrival $group_pins($group)]
  }
  if {$round <= 1} {
    set target [expr {$arrival(stop) + $register_lag}]
    foreach group $balance_groups {
      if {$depth($group) == 0} {
        set target [expr {max($target, $arrival($group))}]
      }
    }
    set item_target(stop) [expr {$target - $register_lag}]
    foreach group $balance_groups {
      set item_target($group) $target
    }
  }
  puts [format "cts: stop flops %.1f ps, groups %.1f to %.1f ps, target %.1f ps, delay chain %d" $arrival(stop) \
    [tcl::mathfunc::min {*}[lmap group $balance_groups {set arrival($group)}]] \
    [tcl::mathfunc::max {*}[lmap group $balance_groups {set arrival($group)}]] $target [expr {[llength $delay_chain] - 1}]]
  set moved 0
  foreach item [concat stop $balance_groups] {
    set error [expr {$arrival($item) - $item_target($item)}]
    set step 0
    if {$round == 0} {
      set step [expr {max(0, int(round(-$error / $delay_estimate)) - ($item eq "stop" ? 0 : 1))}]
    } elseif {abs($error) > $balance_tolerance && !$settled($item)} {
      set want [expr {$error < 0 ? 1 : -1}]
      if {$depth($item) + $want < 0} {
        set settled($item) 1
      } elseif {$direction($item) != 0 && $want != $direction($item)} {
        # Settle where the error was smaller
        if {abs($last_error($item)) < abs($error)} {
          set step $want
        }
        set settled($item) 1
      } else {
        set step $want
        set direction($item) $want
      }
    }
    set last_error($item) $error
    if {$step != 0} {
      incr depth($item) $step
      hang_on_delay_chain $item $depth($item)
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# Take off the chain's end where no item hangs
while {[llength $delay_chain] > 1 && [llength [[lindex $delay_chain end] getITerms]] == 1} {
  set net [lindex $delay_chain end]
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
  set delay_chain [lrange $delay_chain 0 end-1]
}
set delay_buffers [expr {[llength $delay_chain] - 1}]
foreach group $balance_groups {
  if {[$block findInst clkbuf_${group}_delay] ne "NULL"} {
    incr delay_buffers
  }
}
foreach item [concat stop $balance_groups] {
  puts [format "cts: %s on delay buffer %d, %.1f ps" $item $depth($item) $arrival($item)]
}
puts "cts: $delay_buffers delay buffers"

# Legalize the added buffers
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# Report the tree
report_clock_skew -setup -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
set balance_file [open $reports/cts_balance.rpt w]
puts $balance_file [format "stop internal latency %.1f ps (%.1f to %.1f)" $stop_latency $stop_tree(min) $stop_tree(max)]
puts $balance_file [format "stop clk pins, mean %.1f ps" [mean_arrival [stop_clock_pins]]]
foreach group $groups {
  puts $balance_file [format "%s registers, mean %.1f ps" $group [mean_arrival $group_pins($group)]]
}
puts $balance_file [format "core_clk_out pin %.1f ps" [mean_arrival $group_pins(forward)]]
puts $balance_file "delay buffers $delay_buffers"
foreach pin [stop_clock_pins] {
  puts $balance_file [format "%s %.1f ps" [get_full_name $pin] [mean_arrival [list $pin]]]
}
close $balance_file
report_worst_slack -max -digits 1 > $reports/cts_pre_repair.rpt
report_tns -digits 1 >> $reports/cts_pre_repair.rpt
report_worst_slack -min -digits 1 >> $reports/cts_pre_repair.rpt

# Read the constraints again on the built tree
# The scan ports' budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Free the HB delay cells for hold repair
# The stops' flops stand about 50 ps after the top's registers at FF, though
# both are balanced at SS, so every line port into a stop needs padding at FF.
# Plain buffers ran out at 4,543 cells with 1,009 endpoints left.
unset_dont_use [get_lib_cells HB*]

# Repair setup, then hold with a margin
set repair_utilization 75
set hold_margin 10
repair_timing -setup -setup_margin 0 -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization -max_buffer_percent 40
set_dont_use [get_lib_cells HB*]
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report by corner
set timing_file [open $reports/cts_timing.rpt w]
foreach corner {ss ff} {
  puts $timing_file [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $timing_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.rpt
tee -file $reports/cts_area.rpt {report_design_area}

write_db $build/4_cts.odb
write_verilog $build/4_cts.v
