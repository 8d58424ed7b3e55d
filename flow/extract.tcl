# Parasitics of a routed level
source flow/common.tcl
source flow/$::env(DESIGN)/setup.tcl

# Pick the database of this ECO pass
set start 5_route
if {[info exists ::env(ECO_PASS)]} {
  set start [dict get {1 5_route 2 5_3_eco 3 5_4_eco} $::env(ECO_PASS)]
}

# Extract in a session of its own
# Extraction drops the router's patches from the wires in memory, so a
# database written or routed further after it breaks the spacing rules.
read_db $build/$start.odb
prepare_design
source flow/net_names.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$start.spef
puts "extract: wrote $build/$start.spef"
