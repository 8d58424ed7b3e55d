# Worst paths of a placed stop by kind
source flow/common.tcl
source flow/ring_stop/setup.tcl

set database $build/3_place.odb
if {[info exists ::env(REPORT_DB)]} {
  set database $::env(REPORT_DB)
}
read_db $database
prepare_design
read_sdc $flow_sdc
estimate_parasitics -placement

# Summarize each kind of path
set summary [open $reports/paths_summary.rpt w]
foreach kind {registers inputs outputs} from {{-from [all_registers]} {-from [all_inputs]} {}} to {{-to [all_registers]} {} {-to [all_outputs]}} {
  set paths [eval find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 $from $to]
  puts $summary "== $kind"
  foreach path $paths {
    puts $summary [format "%8.1f  %-60s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
puts "report_paths: wrote $reports/paths_summary.rpt"

# Write the worst register path in full
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {slew cap fanout} -digits 1 > $reports/paths_registers.rpt
