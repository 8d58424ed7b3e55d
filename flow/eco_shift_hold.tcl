# Shift-mode hold of the functional port paths, for the second ECO pass
source flow/common.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/eco_port_hold.tcl
set start $::env(ECO_START)

# Time the start of the pass in shift mode
read_db $build/$start.odb
prepare_design
source flow/net_names.tcl
set ::clock_tree_built 1
read_sdc constraints/$design/shift.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build/$start.spef
}

# Write each corner's slack at the ends of the port paths
set file [open $reports/${start}_shift_port_hold.txt w]
foreach corner {ss ff} {
  dict for {end slack} [port_hold_slacks $corner] {
    puts $file [list $corner $end $slack]
  }
}
close $file
puts "eco_shift_hold: wrote $reports/${start}_shift_port_hold.txt"
