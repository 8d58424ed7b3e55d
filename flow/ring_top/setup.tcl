# ring_top settings

set design ring_top
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set abstract $build/abstract

# Top views
# STOP_VIEWS names the stop's timing views from the clock tree on, either
# the abstract of the stop after its tree or its routed views.
set stop_views $abstract
if {[info exists ::env(STOP_VIEWS)]} {
  set stop_views $::env(STOP_VIEWS)
}
set top_lefs [list $abstract/ring_stop.lef views/fabric_pll/fabric_pll.lef]
set flow_corners {ss ff}
foreach corner $flow_corners {
  read_liberty -corner $corner $stop_views/ring_stop_$corner.lib
  read_liberty -corner $corner views/fabric_pll/fabric_pll_$corner.lib
}

# Layers
# Signals route on M1 to M7 at the top, and M8 and M9 carry power only.
set max_signal_layer M7

# Site grid and tracks, in nm
set site_width 54
set row_height 270
set m5_pitch 48
set m5_offset 12
set m6_pitch 64
set m6_offset 16

# Outline margins, in nm
# The die edge keeps four rows for the pins. Above and below the stop rows,
# 16 more rows hold the line ports' buffers. Each wrap station is a column of
# 400 sites. The spine holds the PLL's keep-out and a routing band of at least
# 9 um above and below it.
set core_margin [expr {4 * $row_height}]
set port_strip [expr {16 * $row_height}]
set wrap_width [expr {400 * $site_width}]
set channel_least 5000
set channel_limit 10000
set pll_halo 8000
set routing_band 9000

# Scan
# The top's own core registers form chains 16 and 17. The reference domain's
# registers (u_pll_ctrl) join the end of one of them, and only the lock
# synchronizers' first stages keep plain flops. The list is filled from the
# netlist in the floorplan.
set scan_chains 2
set scan_first_chain 16
set scan_exempt_patterns {u_lock_sync.meta* u_pll_ctrl/u_lock_sync.meta*}
set scan_column_width 10.0

# Scan enable tree
# The wrap stations' registers stand in columns 21.6 um wide, so a region
# spans one such column. A repeater goes at least every 100 um from the port.
set scan_enable_region_width 22.0
set scan_enable_region_height 12.0
set scan_enable_fanout 24
set scan_enable_trunk_columns 5
set scan_enable_reach 100.0
set scan_enable_leaf BUFx6f_ASAP7_75t_L
set scan_enable_branch BUFx12f_ASAP7_75t_L

# Clock balance
# The top's registers are balanced at SS to a stop pin's arrival plus the
# stop's mean internal latency and this lag, in ps. Their delay chains speed
# up more at FF than the stops' trees do, so with no lag the top's earliest
# register stood 106.6 ps before the latest stop flop at FF, against the
# 100 ps skew limit (top-route-12 with route-18, flat). The lag keeps them
# inside the stops' own spread at SS and within the limit at FF.
set register_lag 25.0

# Constraints read by the flow
set flow_sdc constraints/ring_top/flow.sdc

# Placement
set place_density 0.55
