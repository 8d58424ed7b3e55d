# ring_top port hold in shift mode
# The line ports miss hold only in shift mode (top-route-08: -19.8 ps at FF
# on tx*_ready into the stops). Their budget's reference register shares the
# path from scan_clk to the clock root with the stops' clk pins, and a
# budget gets no reconvergence credit for it (23.9 ps at FF). Each such
# miss is padded at its pin after repair, and the padding may add at SS no
# more than the pin's functional setup slack less 10 ps. Sourced by the
# third ECO pass with the port lists set.

# List the port hold misses
set port_loads {}
foreach path_end [find_timing_paths -path_delay min -from $functional_inputs -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  if {![[$path_end pin] is_top_level_port]} {
    lappend port_loads [get_full_name [$path_end pin]]
  }
}
set loads_file [open $build/${start}_port_loads.txt w]
puts $loads_file [join $port_loads \n]
close $loads_file
puts "eco: [llength $port_loads] port hold misses in shift mode"

# Read their functional setup slack in a session of its own
set port_setup_budget {}
if {[llength $port_loads] > 0} {
  set ::env(ECO_START) $start
  exec openroad -no_init -exit flow/ring_top/port_slack.tcl >@ stdout 2>@ stderr
  set slack_file [open $build/${start}_port_slack.txt]
  foreach line [split [string trim [read $slack_file]] \n] {
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
      error "eco: port slack line not understood: $line"
    }
    dict set port_setup_budget $name [expr {($slack - 10) * 1e-12}]
  }
  close $slack_file
}
