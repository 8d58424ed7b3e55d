# ring_stop final layout
source flow/common.tcl
source flow/ring_stop/setup.tcl

read_db $build/5_5_eco.odb
prepare_design
tee -file $reports/final_area.rpt {report_design_area}

# Fill every row around the taps
# Filler cells carry only the rails, so they cannot break spacing to the
# routed wires. Decap cells are left out for that reason. Each Vt needs its
# own fillers, because the implants differ.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Rename nets that share an instance's name
source flow/net_names.tcl

# Write the layout before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Stream the GDS with the kit's cells
# The kit ships no layout of the fakeram and fakeregfile macros, so they
# stay empty cells and are black boxes in the GDS. The technology file's
# LEF paths count from the DEF's folder.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/6_final.lyt \
  --lef-files {*}$kit_lefs --reference-dir $build
set kit_gds [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile).*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=[join $kit_gds] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build/logs/6_gds.log 2>@1
puts "final: wrote $build/6_final.gds"

# Extract and report by corner
# The parasitics are read again after the constraints, because a load set
# after them is timed wrongly until then.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set timing_file [open $reports/final_timing.rpt w]
foreach corner {ss ff} {
  puts $timing_file [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f mean latency %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min] \
    [mean_clock_arrival core_clk $corner]]
}
close $timing_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/final_paths.rpt
file delete $reports/final_skew.rpt
foreach corner {ss ff} {
  tee -quiet -append -file $reports/final_skew.rpt "report_clock_skew -setup -scenes $corner -digits 1"
  tee -quiet -append -file $reports/final_skew.rpt "report_clock_skew -hold -scenes $corner -digits 1"
  tee -quiet -append -file $reports/final_skew.rpt "report_clock_latency -scenes $corner -digits 1"
}

# Count the Vt mix
array set flavour {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr flavour($vt)
  }
}
set total [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set vt_file [open $reports/final_vt.rpt w]
foreach vt {L R SL} {
  puts $vt_file [format "%-3s %6d %5.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $total}]]
}
close $vt_file
