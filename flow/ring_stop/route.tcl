# ring_stop routing
source flow/common.tcl
source flow/ring_stop/setup.tcl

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

  # Reserve tracks for pin access and detailed routing
  # Over the macros only M5 and M6 are free, and the SRAM pin escapes and the
  # ring buses overflowed there, so those two layers keep almost all their
  # tracks. M2 and M3 keep a reserve for pin access in the flop rows.
  set layer_adjustments {M2 0.30 M3 0.20 M4 0.15 M5 0.05 M6 0.05}
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Take the double spacing off the clock nets
  # Whenever a series of rounds ends with overflow, the router takes the rule
  # off one clock net and starts another series, which ran for over an hour
  # (route-02). The clock nets therefore route on the default rule.
  set ndr_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "route: took the non-default rule off $ndr_nets nets"

  # Route globally
  file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
  # Overflow left here is written to the report and stops the detailed step.
  global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 > $reports/grt_pre_repair.rpt
  report_tns -digits 1 >> $reports/grt_pre_repair.rpt
  report_worst_slack -min -digits 1 >> $reports/grt_pre_repair.rpt

  # Repair on global route parasitics, with the HB delay cells free for hold
  unset_dont_use [get_lib_cells HB*]
  set repair_utilization 75
  set hold_margin 10
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -max_utilization $repair_utilization
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
  detailed_placement -max_displacement {1000 200}
  repair_timing -setup -setup_margin 0 -max_utilization $repair_utilization
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
  detailed_placement -max_displacement {1000 200}
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing

  # Check antennas on the global routes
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
  file delete $reports/grt_skew.rpt
  foreach corner {ss ff} {
    tee -quiet -append -file $reports/grt_skew.rpt "report_clock_skew -setup -scenes $corner -digits 1"
    tee -quiet -append -file $reports/grt_skew.rpt "report_clock_skew -hold -scenes $corner -digits 1"
    tee -quiet -append -file $reports/grt_skew.rpt "report_clock_latency -scenes $corner -digits 1"
  }
  tee -file $reports/grt_area.rpt {report_design_area}

  # Count the overflowing tiles
  set overflow 0
  foreach report [list $reports/route_congestion.rpt $reports/route_congestion_repair.rpt] {
    if {[file exists $report]} {
      set report_file [open $report]
      set overflow [regexp -all -line {^violation type} [read $report_file]]
      close $report_file
    }
  }
  set overflow_file [open $reports/grt_overflow.rpt w]
  puts $overflow_file $overflow
  close $overflow_file
  puts "route: $overflow tiles overflow after global route"

  write_db $build/5_1_grt.odb
  exit
}

# Refuse a global route with overflow
set overflow_file [open $reports/grt_overflow.rpt]
set overflow [string trim [read $overflow_file]]
close $overflow_file
if {$overflow > 0} {
  error "route: global route left $overflow tiles overflowing, detailed route not started"
}

read_db $build/5_1_grt.odb
prepare_design

# Route in detail on M1 to M6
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
