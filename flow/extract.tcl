# Parasitics of a routed level
source flow/common.tcl
source flow/$::env(DESIGN)/setup.tcl

# Extract in a session of its own
# Extraction drops the router's patches from the wires in memory, so a
# database written or routed further after it breaks the spacing rules.
read_db $build/5_route.odb
prepare_design
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
puts "extract: wrote $build/5_route.spef"
