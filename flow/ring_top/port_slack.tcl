# Functional setup slack at shift-mode port hold misses
source flow/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set start $::env(ECO_START)
read_db $build/$start.odb
prepare_design
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef -corner ss $build/$start.spef

# Write each pin's worst setup slack at SS
set loads_file [open $build/${start}_port_loads.txt]
set names [split [string trim [read $loads_file]] \n]
close $loads_file
set slack_file [open $build/${start}_port_slack.txt w]
foreach name $names {
  set ends [find_timing_paths -path_delay max -to [get_pins $name] -scenes ss -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "port_slack: no functional setup path ends at $name"
  }
  set slack [expr {[[lindex $ends 0] slack] * 1e12}]
  puts $slack_file [format "%s %.1f" $name $slack]
  puts [format "eco: %s functional setup %.1f ps at SS" $name $slack]
}
close $slack_file
