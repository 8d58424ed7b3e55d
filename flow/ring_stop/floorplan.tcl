# ring_stop floorplan
source flow/common.tcl
source flow/ring_stop/setup.tcl

# Read the netlist
foreach lef $kit_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design

# Report the synthesized size
report_cell_usage -file $reports/synth_cells.rpt
set cells_file [open $reports/synth_units.rpt w]
foreach unit $units {
  set count [llength [get_cells -hierarchical $unit/*]]
  puts $cells_file [format "%-12s %6d" $unit $count]
}
close $cells_file

# Make the outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
prepare_design

# Swap flops for scan flops
source flow/scan_replace.tcl

# Place macros, pins, taps and the grid
source flow/ring_stop/macros.tcl
source flow/ring_stop/pins.tcl
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/ring_stop/pdn.tcl

# Check and save
read_sdc $flow_sdc
check_setup -verbose
report_design_area
write_db $build/2_floorplan.odb
