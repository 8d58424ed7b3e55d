# ring_top repair and detailed placement
source flow/common.tcl
source flow/ring_top/setup.tcl

read_db $build/3_1_global_place.odb
prepare_design
read_sdc $flow_sdc
estimate_parasitics -placement

# Buffer ports and repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin 0
estimate_parasitics -placement

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check constraints
check_setup -verbose > $reports/place_check_setup.rpt

# Report
report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input fanout} -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 30 -format end -digits 1 > $reports/place_endpoints.rpt
tee -file $reports/place_area.rpt {report_design_area}
report_cell_usage -verbose -file $reports/place_cells.rpt

write_db $build/3_place.odb
write_verilog $build/3_place.v
