# ring_top clock balance on routed parasitics
# The tree is balanced at CTS on placement estimates, which put the stops'
# clk pins 3 to 31 ps off their routed arrival, column by column, and the
# register groups up to 31 ps off (top-route-05). Sourced by the first ECO
# pass with the extracted parasitics loaded and before any repair, so that
# the changed nets are routed again with the rest.

# Return the mean clock arrival of the rising edge at the slow corner, in ps
proc routed_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \S+ core_clk(_out)? \^ \(clock prop\)} [$path tag]]} {
        set total [expr {$total + [$path arrival] * 1e12}]
        incr count
        break
      }
    }
    $paths finish
  }
  if {$count == 0} {
    error "eco_clock: no core_clk arrival at [get_full_name [lindex $pins 0]]"
  }
  expr {$total / $count}
}

# Read the stop's internal latency, midway as the tree was built
set stop_lib [open $stop_views/ring_stop_ss.lib]
set stop_text [read $stop_lib]
close $stop_lib
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $stop_text -> stop_tree($kind)]} {
    error "eco_clock: no ${kind}_clock_tree_path in $stop_views/ring_stop_ss.lib"
  }
}
set stop_latency [expr {($stop_tree(min) + $stop_tree(max)) / 2.0}]

# Measure one delay buffer of the balance chains
set delay_master BUFx4_ASAP7_75t_SL
set delay_sum 0.0
set delay_count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_delay_* [$inst getName]] && [[$inst getMaster] getName] eq $delay_master} {
    set name [$inst getName]
    set delay_sum [expr {$delay_sum + [routed_arrival [get_pins $name/Y]] - [routed_arrival [get_pins $name/A]]}]
    incr delay_count
    if {$delay_count == 40} {
      break
    }
  }
}
# Fall back on top-route-13's step where every chain buffer drives a group
if {$delay_count == 0} {
  set delay_sum 24.4
  set delay_count 1
  puts "eco_clock: no $delay_master in the delay chain, step taken as 24.4 ps"
}
set delay_step [expr {$delay_sum / $delay_count}]
puts [format "eco_clock: %s delay %.1f ps over %d buffers" $delay_master $delay_step $delay_count]

# Collect the clock pins of the registers behind a tap buffer
proc group_clock_pins {tap} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [[[$block findInst $tap] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Measure every branch before any change
set columns {0 1 2 3}
foreach column $columns {
  set column_pins [get_pins [list u_stop$column/clk u_stop[expr {7 - $column}]/clk]]
  set column_arrival($column) [routed_arrival $column_pins]
}
set latest_column [tcl::mathfunc::max {*}[lmap column $columns {set column_arrival($column)}]]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_((north|south|spine)[0-9]+)_tap_1$} [$inst getName] -> group]} {
    lappend taps $group
    set group_arrival($group) [routed_arrival [group_clock_pins clkbuf_${group}_tap_1]]
  }
}
set target [expr {$latest_column + $stop_latency + $register_lag}]
puts [format "eco_clock: stop columns %s ps, register target %.1f ps" \
  [join [lmap column $columns {format %.1f $column_arrival($column)}] " "] $target]
puts [format "eco_clock: %d register groups %.1f to %.1f ps" [llength $taps] \
  [tcl::mathfunc::min {*}[lmap group $taps {set group_arrival($group)}]] \
  [tcl::mathfunc::max {*}[lmap group $taps {set group_arrival($group)}]]]
lappend taps forward
set group_arrival(forward) [routed_arrival [list [sta::get_port_pin [get_ports core_clk_out]]]]
puts [format "eco_clock: core_clk_out pin %.1f ps" $group_arrival(forward)]

# Add delay buffers ahead of an input pin, beside its cell
proc add_delay_buffers {iterm count master} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name clkbuf_eco_[incr ::eco_delay_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Move an input pin up the delay chain
# The groups hang on one shared chain of delay buffers from the root, each
# through a delay buffer of its own. That buffer's input moves to the input
# of the chain buffer that drives it, and a chain buffer that then drives
# nothing is taken out. Returns how many steps were taken.
proc remove_delay_buffers {iterm count} {
  set removed 0

  # Step past the group's own delay buffer onto the chain
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_*_delay [[$driver getInst] getName]]} {
    set iterm [[$driver getInst] findITerm A]
  }

  while {$removed < $count} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_delay_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input_net
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

# Bring the early stop columns up to the latest
set balance_tolerance [expr {$delay_step / 2.0}]
set ::eco_delay_buffers 0
foreach column $columns {
  set count [expr {int(round(($latest_column - $column_arrival($column)) / $delay_step))}]
  if {$count > 0} {
    add_delay_buffers [[$block findInst clkbuf_stop_column$column] findITerm A] $count $delay_master
    puts [format "eco_clock: column %d %.1f ps early, %d delay buffers" $column \
      [expr {$latest_column - $column_arrival($column)}] $count]
  }
}

# Move each register group and core_clk_out's pin onto the stops' flops
set removed_total 0
foreach group $taps {
  set error [expr {$group_arrival($group) - $target}]
  if {abs($error) <= $balance_tolerance} {
    continue
  }
  set count [expr {int(round(abs($error) / $delay_step))}]
  set tap_input [[$block findInst clkbuf_${group}_tap_1] findITerm A]
  if {$error > 0} {
    set removed [remove_delay_buffers $tap_input $count]
    incr removed_total $removed
    puts [format "eco_clock: group %s %.1f ps late, %d of %d delay buffers taken out" $group $error $removed $count]
  } else {
    add_delay_buffers $tap_input $count $delay_master
    puts [format "eco_clock: group %s %.1f ps early, %d delay buffers" $group [expr {-$error}] $count]
  }
}
puts "eco_clock: $::eco_delay_buffers delay buffers added, $removed_total taken out"
