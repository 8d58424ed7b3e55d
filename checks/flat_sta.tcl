# Flat timing of ring_top with every stop

set corner $::env(CORNER)
set mode $::env(MODE)
set lib_dir $::env(LIB_DIR)
set report $::env(REPORT)
set stops {u_stop0 u_stop1 u_stop2 u_stop3 u_stop4 u_stop5 u_stop6 u_stop7}
set kit_corner [string toupper $corner]
puts "flat_sta: $mode mode, $corner corner"

# Read Liberty for one corner
# One corner a session, because a generated clock's latency mixes corners
# when several are loaded.
foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $kit_corner].lib
  }
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/${macro}_$corner.lib
}
read_liberty views/fabric_pll/fabric_pll_$corner.lib

# Check the inputs
foreach name {TOP_NETLIST STOP_NETLIST TOP_SPEF STOP_SPEF} {
  if {$::env($name) ne "none" && ![file exists $::env($name)]} {
    error "flat_sta: missing $::env($name)"
  }
}

# Link the top with the stop's netlist in every stop
# The stop's module in its netlist replaces the abstract, which is not read.
puts "flat_sta: reading $::env(TOP_NETLIST) and $::env(STOP_NETLIST)"
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(STOP_NETLIST)
link_design ring_top
foreach stop $stops {
  set inst [get_cells $stop]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne "ring_stop" || [llength [get_cells $stop/*]] < 1000} {
    error "flat_sta: $stop is not linked to the stop's netlist"
  }
}
puts "flat_sta: [llength [get_cells -hierarchical *]] instances linked"

# Read the parasitics of each level
if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
  foreach stop $stops {
    read_spef -path $stop $::env(STOP_SPEF)
  }
  puts "flat_sta: parasitics from $::env(TOP_SPEF) and $::env(STOP_SPEF) in each stop"
} else {
  puts "flat_sta: no parasitics read, wires have no delay"
}

# Read the top's constraints of the mode
# A built tree is timed propagated. Before the tree, clocks stay ideal.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc constraints/ring_top/$mode.sdc

# Derate the stops' memories
# Flat timing reads no stop SDC, so the 10% derate of the memories' typical
# views, which the stop's constraints set, is applied here.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Report slack
set out [open $report.partial w]
puts $out "session $mode $corner"
puts $out "top_netlist $::env(TOP_NETLIST)"
puts $out "stop_netlist $::env(STOP_NETLIST)"
puts $out "parasitics $::env(TOP_SPEF) $::env(STOP_SPEF)"
puts $out "clock_tree_built $::clock_tree_built"
foreach side {max min} name {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  puts $out [format "%s_wns_ps %.1f" $name $worst]
  puts $out [format "%s_tns_ps %.1f" $name $total]
  puts $out "${name}_violations $count"
  puts [format "flat_sta: %s worst slack %.1f ps, total %.1f ps, %d endpoints failing" $name $worst $total $count]
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report.setup_ends
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report.hold_ends
report_checks -path_delay max -digits 1 -format full_clock_expanded > $report.setup_path
report_checks -path_delay min -digits 1 -format full_clock_expanded > $report.hold_path

# Measure core_clk_out at its pin against the port registers
# The line and management budgets count from that pin, so every picosecond
# by which it trails a port register comes off that port's setup or hold.
if {$::clock_tree_built} {
  set forward_pin [sta::get_port_pin [get_ports core_clk_out]]
  set forward_arrival [get_property $forward_pin arrival_max_rise]
  set port_inputs [get_ports {rx*_data[*] rx*_valid rx*_last tx*_ready mgmt_rx_data[*] mgmt_rx_valid mgmt_rx_last mgmt_tx_ready}]
  set port_outputs [get_ports {rx*_ready tx*_data[*] tx*_valid tx*_last mgmt_rx_ready mgmt_tx_data[*] mgmt_tx_valid mgmt_tx_last}]
  set clock_pins {}
  foreach path_end [find_timing_paths -path_delay max -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -of_objects [$path_end pin]]]
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[llength $clock_pin] != 1} {
      error "flat_sta: port register $cell has no CLK pin"
    }
    lappend clock_pins $clock_pin
  }
  foreach path_end [find_timing_paths -path_delay max -to $port_outputs -group_path_count 100000 -endpoint_path_count 1] {
    set start [lindex [[$path_end path] pins] 0]
    if {[string match */CLK [get_full_name $start]]} {
      lappend clock_pins $start
    }
  }
  set port_arrivals {}
  foreach pin [lsort -unique $clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "flat_sta: no clock arrival at port register pin [get_full_name $pin]"
    }
    lappend port_arrivals $arrival
  }
  if {[llength $port_arrivals] == 0 || $forward_arrival eq "" || $forward_arrival eq "INF"} {
    error "flat_sta: no clock arrival at core_clk_out or at the port registers"
  }
  set earliest [tcl::mathfunc::min {*}$port_arrivals]
  set latest [tcl::mathfunc::max {*}$port_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  puts $out [format "port_pin_ps %.1f" $forward_arrival]
  puts $out [format "port_registers %d" [llength $port_arrivals]]
  puts $out [format "port_register_ps %.1f %.1f %.1f" $earliest $mean $latest]
  puts [format "flat_sta: core_clk_out at its pin %.1f ps, %d port registers %.1f to %.1f ps (mean %.1f)" \
    $forward_arrival [llength $port_arrivals] $earliest $latest $mean]
}

# Measure the clock at every flop
# Insertion is the late arrival of the rising edge at each flop's clock pin,
# counted from the PLL output where the clock is created. Skew is the spread
# of those arrivals over every flop of both levels.
if {$mode eq "func"} {
  set flops 0
  set latest -1e30
  set earliest 1e30
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DFF)} $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    incr flops
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$flops == 0} {
    error "flat_sta: no flop is clocked by core_clk"
  }
  puts $out "clock_flops $flops"
  puts $out [format "insertion_max_ps %.1f %s" $latest $latest_pin]
  puts $out [format "insertion_min_ps %.1f %s" $earliest $earliest_pin]
  puts $out [format "skew_ps %.1f" [expr {$latest - $earliest}]]
  puts [format "flat_sta: %d flops on core_clk, insertion %.1f to %.1f ps, skew %.1f ps" \
    $flops $earliest $latest [expr {$latest - $earliest}]]
  report_clock_latency -clock core_clk -digits 1 > $report.latency
  report_clock_skew -digits 1 > $report.skew
}
puts $out "end"
close $out
file rename -force $report.partial $report
puts "flat_sta: report in $report"
