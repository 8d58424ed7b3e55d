# Hold slack of the functional port paths
# Sourced by flow/eco.tcl, and by flow/eco_shift_hold.tcl for shift mode.

# Collect the ports that carry functional data
# Scan ports and clocks are left out, since only the shift mode times them.
proc functional_ports {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  list $inputs $outputs
}

# Return the worst hold slack at each end of a port path, in ps
# Inputs give the pin that their path ends on, outputs the port itself.
proc port_hold_slacks {corner} {
  lassign [functional_ports] inputs outputs
  set slacks [dict create]
  foreach {direction ports} [list -from $inputs -to $outputs] {
    set paths [find_timing_paths -path_delay min $direction $ports -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      set slack [expr {[get_property $path slack]}]
      if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
        dict set slacks $end $slack
      }
    }
  }
  return $slacks
}
