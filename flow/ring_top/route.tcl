# ring_top routing
source flow/common.tcl
source flow/ring_top/setup.tcl

# Global route first, detailed route from its database in a second session
set step global
if {[info exists ::env(ROUTE_STEP)]} {
  set step $::env(ROUTE_STEP)
}

if {$step eq "global"} {
  read_db $build/4_cts.odb
  prepare_design
  set ::clock_tree_built 1
  read_sdc $flow_sdc

  # Route globally on M2 to M7 and stop on overflow
  # The keep-out's obstructions hold every signal layer off the PLL and its
  # halo, except the M5 slot over the PLL's pins, and the stops' abstracts
  # leave M7 alone over the stops.
  if {[catch {global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
    write_db $build/5_1_grt_failed.odb
    error "route: global route overflowed, see $reports/route_congestion.rpt: $message"
  }
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 > $reports/grt_pre_repair.rpt
  report_tns -digits 1 >> $reports/grt_pre_repair.rpt
  report_worst_slack -min -digits 1 >> $reports/grt_pre_repair.rpt

  # Repair antennas on the global routes
  # The kit's LEF has no antenna rules, so this is expected to find nothing.
  repair_antennas -iterations 5 -ratio_margin 30

  # Repair slew and load on global route parasitics
  # Timing repair in the incremental router stopped the first run with
  # GRT-0228 (edge usage 65535 at one gcell), so setup and hold are left to
  # an ECO on the routed top.
  global_route -start_incremental
  repair_design
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing

  write_db $build/5_1_grt.odb
  check_antennas -report_file $reports/grt_antennas.rpt

  # Report by corner
  set timing_file [open $reports/grt_timing.rpt w]
  foreach corner {ss ff} {
    puts $timing_file [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  close $timing_file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/grt_paths.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/grt_paths.rpt
  report_clock_skew -setup -digits 1 > $reports/grt_skew.rpt
  report_clock_skew -hold -digits 1 >> $reports/grt_skew.rpt
  tee -file $reports/grt_area.rpt {report_design_area}
  exit
}

read_db $build/5_1_grt.odb
prepare_design

# Route in detail up to M7
# The layers come from set_routing_layers, and M8 and M9 carry only the grid.
# A run that has not converged by the last iteration is stopped there, so
# that its markers can be read.
set route_iterations 40
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1

# Count the markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_file [open $reports/route_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $drc_file
}
puts "route: $markers router markers"

# Keep an empty report for a clean run, since the ECO stage reads it
close [open $reports/route_drc.rpt a]

# Check antennas on the routed wires
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas nets break antenna rules"

# Hand a few markers to the ECO stage
# The ECO routes their nets again from scratch. More markers mean a run that
# did not converge, and it fails here.
set marker_limit 50
if {$markers > $marker_limit || ![design_is_routed]} {
  write_db $build/5_route_failed.odb
  error "route: detailed route left $markers markers"
}
write_db $build/5_route.odb
