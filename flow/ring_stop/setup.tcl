# ring_stop settings

set design ring_stop
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Outline on the site grid
# 3,760 sites by 372 rows of core inside a margin of four rows for the pins
# give a die of 205.20 x 102.60 um (2:1) and 56% utilization after placement.
# A trial outline can be set by its number of rows (CORE_ROWS), and the width
# then keeps the die at 2:1. The plan's 337 rows (186.30 x 93.15 um) placed at 68%.
set site_width 0.054
set row_height 0.27
set core_margin [expr {4 * $row_height}]
set core_sites 3760
set core_rows 372
if {[info exists ::env(CORE_ROWS)]} {
  set core_rows $::env(CORE_ROWS)
  set core_sites [expr {int(round(2 * ($core_rows * $row_height + 2 * $core_margin) / $site_width)) - 2 * round($core_margin / $site_width)}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Floorplan targets
set target_utilization 0.56
set macro_halo_x 1.08
set macro_halo_y 0.54

# Units
set units {u_hop u_ingress u_egress u_ctrl}
set hop_unit u_hop

# Hop stages
# Two lanes of scan flops would hold the 2.1 ring bits of each row at 70%,
# so three lanes 3 um apart hold them at about 30%.
set hop_stage_gap 8.0
set hop_lane_count 3
set hop_lane_pitch 3.0


# Scan
set scan_chains 2

# Constraints read by the flow
set flow_sdc constraints/ring_stop/flow.sdc

# Macro channels
# A channel between paired macros must leave rows of at least 14 um inside the
# halos, or the rows get no taps.
set macro_channel 16.2
set links_pattern *u_links*

# Power straps on M5 and M6
set strap_pitch 5.4

# Scan
# Synchronizer first stages keep their plain flops, and no chain ends on one.
set scan_exempt {}
set scan_column_width 10.0

# Placement
# At a target of 0.65 the ingress logic packed to 74% while the hop column
# held 20%, and global routing overflowed there (route-03).
set place_density 0.55
set stop_macros 12
set utilization_tolerance 4
set tree_buffer BUFx6f_ASAP7_75t_L

# Scan enable tree
# Regions of 11 x 6 um hold about 25 scan flops each at 56% utilization, and
# denser regions get one leaf for every 24 pins.
set scan_enable_region_width 11.0
set scan_enable_region_height 6.0
set scan_enable_fanout 24
set scan_enable_trunk_columns 5
set scan_enable_leaf BUFx6f_ASAP7_75t_L
set scan_enable_branch BUFx12f_ASAP7_75t_L
