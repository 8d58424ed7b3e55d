# ring_top final layout
source flow/common.tcl
source flow/ring_top/setup.tcl

# Read the routed top
# ROUTE_DB can name a database whose detailed route left markers, so that
# its final layout can be checked all the same.
set route_db $build/5_6_balance.odb
if {[info exists ::env(ROUTE_DB)]} {
  set route_db $::env(ROUTE_DB)
}
read_db $route_db
prepare_design
tee -file $reports/final_area.rpt {report_design_area}

# Fill every row around the taps
# Filler cells carry only the rails, so they cannot break spacing to the
# routed wires. Decap cells are left out for that reason. Every Vt needs its
# own fillers, because the placer fills each gap with the implant of its
# neighbours (DPL-0050 with RVT fillers alone).
set fill_cells {}
foreach vt {R L SL} {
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
# The stops and the PLL stay empty cells here. The PLL is a black box with
# no layout, and the stop's own GDS is merged below when it exists. The
# technology file's LEF paths count from the DEF's folder.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/6_final.lyt \
  --lef-files {*}[concat $kit_lefs $top_lefs] --reference-dir $build
set kit_gds [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {(fabric_pll|ring_stop|fake(ram|regfile).*)$}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=[join $kit_gds] -rd seal_file= -rd out_file=$build/6_final_top.gds \
  -rd tech_file=$build/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build/logs/6_gds.log 2>@1

# Merge the stop's GDS
set stop_gds build/ring_stop/6_final.gds
if {[info exists ::env(STOP_GDS)]} {
  set stop_gds $::env(STOP_GDS)
}
if {[file exists $stop_gds]} {
  exec klayout -zz -rd top_gds=$build/6_final_top.gds -rd block_gds=$stop_gds -rd out_gds=$build/6_final.gds \
    -r flow/ring_top/merge_gds.py >> $build/logs/6_gds.log 2>@1
  puts "final: wrote $build/6_final.gds with $stop_gds"
} else {
  file copy -force $build/6_final_top.gds $build/6_final.gds
  puts "final: wrote $build/6_final.gds, the stops empty because $stop_gds does not exist"
}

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
  puts $timing_file [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $timing_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/final_paths.rpt
report_clock_skew -setup -digits 1 > $reports/final_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/final_skew.rpt
report_clock_latency -digits 1 > $reports/final_latency.rpt
