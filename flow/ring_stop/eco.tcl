# ring_stop timing ECO on the routed stop
source flow/common.tcl
source flow/ring_stop/setup.tcl

read_db $build/5_route.odb
prepare_design
set block [ord::get_db_block]

# Time on extracted parasitics
# The SPEF is sign-off's own when a sign-off run has left one, else the
# final step's.
set spef_folder build/signoff/ring_stop/parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
foreach corner {ss ff} {
  set spef $build/eco_start.spef
  foreach name [list $corner [string toupper $corner]] {
    if {[file exists $spef_folder/$name.spef]} {
      set spef $spef_folder/$name.spef
    }
  }
  puts "eco: $corner parasitics from $spef"
  lappend corner_spefs $corner $spef
}
foreach {corner spef} $corner_spefs {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
foreach {corner spef} $corner_spefs {
  read_spef -corner $corner $spef
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/eco_start_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/eco_start_paths.rpt

# Record every instance and its master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair with the existing cells held in place
# Only new and resized cells move in legalization.
set hold_margin 10
unset_dont_use [get_lib_cells HB*]
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the changed nets
set route_iterations 40
detailed_route -output_drc $reports/eco_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
write_db $build/5_route_eco.odb
