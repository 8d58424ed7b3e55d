# ring_top floorplan
source flow/common.tcl
source flow/ring_top/setup.tcl

# Read the netlist
foreach lef [concat $kit_lefs $top_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design
report_cell_usage -file $reports/synth_cells.rpt

# Read the stop and PLL outlines, in nm
set stop_master [[ord::get_db] findMaster ring_stop]
set stop_width [$stop_master getWidth]
set stop_height [$stop_master getHeight]
set pll_master [[ord::get_db] findMaster fabric_pll]
set pll_width [$pll_master getWidth]
set pll_height [$pll_master getHeight]
puts "floorplan: ring_stop [expr {$stop_width / 1000.0}] x [expr {$stop_height / 1000.0}] um, fabric_pll [expr {$pll_width / 1000.0}] x [expr {$pll_height / 1000.0}] um"

# Return the least value from start up on the step grid whose value is residue modulo pitch
proc align_up {start step pitch residue} {
  set value [expr {int(ceil(double($start) / $step)) * $step}]
  while {($value - $residue) % $pitch != 0} {
    incr value $step
  }
  return $value
}

# Derive the channel
# Stops in a row must keep their pins on the top's tracks, so the stop pitch
# is a multiple of the M5 pitch and the site.
set channel [align_up $channel_least $site_width $m5_pitch [expr {-$stop_width}]]
if {$channel > $channel_limit} {
  error "channel of $channel nm exceeds $channel_limit nm"
}
set stop_pitch [expr {$stop_width + $channel}]

# Derive the columns
# The top row is placed R0 and the bottom row R180. A rotated stop puts a pin
# that sat at offset o from its origin at width - o, so its origin needs a
# different residue to land its pins on the same tracks.
set west_top [align_up [expr {$core_margin + $wrap_width}] $site_width $m5_pitch 0]
set west_bottom [align_up $west_top $site_width $m5_pitch [expr {2 * $m5_offset - $stop_width}]]

# Derive the rows
set spine_least [expr {$pll_height + 2 * $pll_halo + 2 * $routing_band}]
set south_row [align_up [expr {$core_margin + $port_strip}] $row_height $m6_pitch [expr {2 * $m6_offset - $stop_height}]]
set north_row [align_up [expr {$south_row + $stop_height + $spine_least}] $row_height $m6_pitch 0]
set spine [expr {$north_row - $south_row - $stop_height}]

# Derive the die
set east_edge [expr {max($west_top, $west_bottom) + 4 * $stop_width + 3 * $channel}]
set die_width [align_up [expr {$east_edge + $wrap_width + $core_margin}] $site_width 1 0]
set die_height [align_up [expr {$north_row + $stop_height + $port_strip + $core_margin}] $row_height 1 0]
puts "floorplan: channel [expr {$channel / 1000.0}] um, spine [expr {$spine / 1000.0}] um, die [expr {$die_width / 1000.0}] x [expr {$die_height / 1000.0}] um"

# Make the outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]] \
  -core_area [list [expr {$core_margin / 1000.0}] [expr {$core_margin / 1000.0}] \
    [expr {($die_width - $core_margin) / 1000.0}] [expr {($die_height - $core_margin) / 1000.0}]]
source $platform/openRoad/make_tracks.tcl
prepare_design

# Swap flops for scan flops
# scan_replace.tcl matches each instance name as a glob against the list, and
# a name's bus index is escaped, so each entry is the name without escapes.
set scan_exempt {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $scan_exempt_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend scan_exempt [string map {\\ ""} [$inst getName]]
    }
  }
}
source flow/scan_replace.tcl

# Place macros and pins
source flow/ring_top/macros.tcl
source flow/ring_top/pins.tcl

# Cut rows at the macros, the keep-out and the channels, and insert taps
cut_rows
source flow/ring_top/keepout.tcl
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the grid
source flow/ring_top/pdn.tcl

# Check and save
read_sdc $flow_sdc
check_setup -verbose
report_design_area
write_db $build/2_floorplan.odb
