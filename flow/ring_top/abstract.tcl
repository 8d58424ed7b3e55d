# Early abstract of ring_stop
# Run once for each corner, with CORNER set. With several corners loaded, the
# fast view would get the slow clock-to-output and hide hold misses at the top.
set_thread_count $::env(THREADS)
set lib_cache $::env(LIB_CACHE)
set corner $::env(CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# Read the corner's Liberty
# The macros ship one typical view, renamed for each corner by the flow.
set kit_corner [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $lib_cache/asap7sc7p5t_[format $group $vt $kit_corner].lib
  }
}
foreach master {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_cache/${master}_$corner.lib
}

# Read the placed stop
read_db $::env(STOP_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimate the clock wires as the stop's own tree does
# With the kit's 51 ohm/um the abstract of cts-07 gave 257.9 ps of latency
# at SS, where the routed stop's view gives 221.3 ps (top-route-05).
set_wire_rc -clock -layer M5
puts "abstract: [llength [get_cells *]] instances from $::env(STOP_DB), corner $corner"

# Constrain the model
# No driving cell is set, because write_timing_model adds its delay to every
# arc. The macros keep their 10% derate, since they have a typical view only,
# and the top applies its own 5% to the model's arcs.
create_clock -name core_clk -period 888.8 [get_ports clk]

# Propagate the clock of a stop with a built tree
# The arcs then hold the stop's own latency, as the routed views will, and
# the top's tree is balanced against it. A placed stop has no tree, and its
# clock stays ideal. The tree is found by the clock port's fanout.
set clock_sinks [llength [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
if {$clock_sinks < 100} {
  set_propagated_clock [get_clocks core_clk]
}
puts "abstract: clk drives $clock_sinks pins, clock [expr {$clock_sinks < 100 ? "propagated" : "ideal"}]"
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_128x64}]
set_load 2 [get_ports {ring_out_payload[*] ring_out_header[*]}]
set_load 4 [get_ports {rx0_ready rx1_ready tx0_* tx1_* scan_out[*]} -filter "direction == output"]
estimate_parasitics -placement

# Write the timing model
write_timing_model -library_name ring_stop_$corner -cell_name ring_stop $out/ring_stop_$corner.lib
puts "abstract: wrote $out/ring_stop_$corner.lib"

# Write the LEF once, from the slow session
# Every layer that the stop uses, M1 to M6, is blocked whole over its outline,
# so the top routes over it on M7 only. Pins and the M6 supply pins stay open.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/ring_stop.lef
  puts "abstract: wrote $out/ring_stop.lef"
}
