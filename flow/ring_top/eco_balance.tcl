# ring_top stop tree balance and stop-pin hold on the routed top
source flow/common.tcl
source flow/ring_top/setup.tcl

# Extract the last ECO pass in a session of its own
# Extraction drops the router's patches from the wires in memory, so the
# database that this step reads is never written again.
set step extract
if {[info exists ::env(BALANCE_STEP)]} {
  set step $::env(BALANCE_STEP)
}
set start 5_5_eco
set result 5_6_balance
read_db $build/$start.odb
prepare_design
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$start.spef
  puts "balance: wrote $build/$start.spef"
  exit
}

set ::clock_tree_built 1
read_sdc $flow_sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build/$start.spef
}
set block [ord::get_db_block]

# Return the late arrival of the rising core clock at a pin, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ core_clk \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      break
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "balance: no core_clk arrival at [get_full_name $pin] at $corner"
  }
  return $arrival
}

# Return each column's mean stop pin arrival at one corner
set columns {0 1 2 3}
proc column_arrivals {corner} {
  global columns
  set arrivals {}
  foreach column $columns {
    set sum 0.0
    foreach stop [list $column [expr {7 - $column}]] {
      set sum [expr {$sum + [clock_arrival [get_pins u_stop$stop/clk] $corner]}]
    }
    lappend arrivals [expr {$sum / 2.0}]
  }
  return $arrivals
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Return the standard deviation of the columns' arrivals
proc deviation {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $mean) ** 2}]
  }
  expr {sqrt($sum / [llength $values])}
}

# Return the next slower threshold voltage of a master, or nothing
proc slower_master {master} {
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base flavor]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavor]
  if {$next eq ""} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# Balance the stop columns at SS by threshold voltage
# The later ECO passes route nets again beside their new cells, and the
# router's repair moves wires nearby, so the stop tree's branch nets can
# change after the first pass has balanced them. The hops from u_stop1 to
# u_stop2 and from u_stop5 to u_stop6 cross from one branch to the other,
# with only the stop tree's root in common, so their clocks take the 5%
# derates in full and a few picoseconds between the columns decide which of
# them misses setup. Routing a changed net again moves every column against
# the top's registers, which the first pass balanced, so the columns are
# brought together here by slower threshold voltages on column and branch
# buffers, which keep each cell's footprint and pins and change no wire.
# Each round takes the swap that brings the columns closest together at SS,
# by their standard deviation, since one column alone can't narrow the
# spread when two others stand as early.
set tree_buffers {}
foreach column $columns {
  lappend tree_buffers clkbuf_stop_column$column
}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_stop_(west|east)_[0-9]+$} [$inst getName]]} {
    lappend tree_buffers [$inst getName]
  }
}
set before_ss [column_arrivals ss]
set before_ff [column_arrivals ff]
puts [format "balance: columns at SS %s ps, spread %.1f ps" [join [lmap value $before_ss {format %.1f $value}] " "] [spread $before_ss]]
puts [format "balance: columns at FF %s ps, spread %.1f ps" [join [lmap value $before_ff {format %.1f $value}] " "] [spread $before_ff]]
set swaps 0
for {set round 0} {$round < 12} {incr round} {
  set best_deviation [deviation [column_arrivals ss]]
  set best_buffer ""
  foreach name $tree_buffers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set slower [slower_master $master]
    if {$slower eq ""} {
      continue
    }
    replace_cell $cell $slower
    set trial [deviation [column_arrivals ss]]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    if {$trial < $best_deviation - 0.2} {
      set best_deviation $trial
      set best_buffer $name
    }
  }
  if {$best_buffer eq ""} {
    break
  }
  set cell [get_cells $best_buffer]
  set master [get_property $cell ref_name]
  set slower [slower_master $master]
  replace_cell $cell $slower
  incr swaps
  puts [format "balance: %s %s to %s, spread %.1f ps" $best_buffer $master [$slower name] [spread [column_arrivals ss]]]
}
set after_ss [column_arrivals ss]
set after_ff [column_arrivals ff]
puts [format "balance: %d swaps, columns at SS %s ps, spread %.1f ps" $swaps \
  [join [lmap value $after_ss {format %.1f $value}] " "] [spread $after_ss]]
puts [format "balance: columns at FF %s ps, spread %.1f ps" [join [lmap value $after_ff {format %.1f $value}] " "] [spread $after_ff]]

# Pad hold at the stops' input pins by threshold voltage
# The stop's timing view holds its internal clock latency as a fixed check
# value, so the top's derates never reach it, while across both levels the
# capture clock inside the stop is late-derated by 5%. Paths from the top
# into a stop pin therefore keep the flow's hold margin plus 5% of the
# stop's longest internal clock path at FF. Each top cell of such a path
# takes a slower threshold voltage, nearest the stop first, while every
# setup path through it keeps the guard at SS.
set stop_lib [open $stop_views/ring_stop_ff.lib]
set stop_text [read $stop_lib]
close $stop_lib
set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
if {![regexp $pattern $stop_text -> stop_tree_ff]} {
  error "balance: no max_clock_tree_path in $stop_views/ring_stop_ff.lib"
}
set hold_margin 10.0
set hold_target [expr {$hold_margin + 0.05 * $stop_tree_ff}]
set setup_guard 20.0
puts [format "balance: stop pins keep %.1f ps of hold at FF (stop tree %.1f ps at FF)" $hold_target $stop_tree_ff]

proc slack_through {pin min_max corner} {
  set ends [find_timing_paths -path_delay $min_max -through $pin -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}

set stop_pins {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max $hold_target \
    -group_path_count 20000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  if {[get_property [$pin instance] ref_name] eq "ring_stop"} {
    lappend stop_pins [get_full_name $pin]
  }
}
puts "balance: [llength $stop_pins] stop pins below the hold target at FF"
set hold_swaps 0
set short_pins 0
set pin_count 0
foreach name $stop_pins {
  if {[incr pin_count] % 100 == 0} {
    puts "balance: $pin_count of [llength $stop_pins] stop pins, $hold_swaps swaps"
  }
  set pin [get_pins $name]
  set ends [find_timing_paths -path_delay min -to $pin -scenes ff -group_path_count 1 -endpoint_path_count 1]
  set slack [expr {[[lindex $ends 0] slack] * 1e12}]
  puts [format "balance: %s hold %.1f ps" $name $slack]

  # Take the data path's cells from the stop back to the startpoint
  # The path's pins run on through the launch clock's path, whose cells the
  # whole tree shares, so they are never swapped here.
  set start_pin [get_property [lindex $ends 0] startpoint]
  set cells {}
  foreach path_pin [[[lindex $ends 0] path] pins] {
    set cell [$path_pin instance]
    if {$cell ne "NULL" && ![$path_pin is_top_level_port]} {
      set cell_name [get_full_name $cell]
      if {[get_property $cell ref_name] ne "ring_stop" && $cell_name ni $cells} {
        lappend cells $cell_name
      }
    }
    if {$path_pin eq $start_pin} {
      break
    }
  }
  foreach cell_name $cells {
    while {$slack < $hold_target} {
      set cell [get_cells $cell_name]
      set master [get_property $cell ref_name]
      set slower [slower_master $master]
      if {$slower eq ""} {
        break
      }
      replace_cell $cell $slower
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      if {[slack_through $output max ss] < $setup_guard} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        break
      }
      incr hold_swaps
      set slack [expr {[[lindex [find_timing_paths -path_delay min -to $pin -scenes ff -group_path_count 1 -endpoint_path_count 1] 0] slack] * 1e12}]
    }
  }
  if {$slack < $hold_target} {
    incr short_pins
  }
  puts [format "balance: %s now %.1f ps, cells %s" $name $slack [join [lmap cell_name $cells {get_property [get_cells $cell_name] ref_name}] " "]]
}
puts "balance: $hold_swaps hold swaps, $short_pins stop pins still below the target"

# Report by corner
set timing_file [open $reports/balance_timing.rpt w]
puts $timing_file [format "columns ss before %s after %s" [join [lmap value $before_ss {format %.1f $value}] " "] \
  [join [lmap value $after_ss {format %.1f $value}] " "]]
puts $timing_file [format "columns ff before %s after %s" [join [lmap value $before_ff {format %.1f $value}] " "] \
  [join [lmap value $after_ff {format %.1f $value}] " "]]
puts $timing_file "tree swaps $swaps hold swaps $hold_swaps stop pins short $short_pins"
foreach corner {ss ff} {
  puts $timing_file [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $timing_file
write_db $build/$result.odb
