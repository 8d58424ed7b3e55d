# ring_top repair and detailed placement
source flow/common.tcl
source flow/ring_top/setup.tcl

read_db $build/3_1_global_place.odb
prepare_design
read_sdc $flow_sdc
estimate_parasitics -placement

# Buffer the ring outputs that reach a wrap station
# A stop's ring outputs are sized for the next stop's inputs across a 10 um
# channel, while those of u_stop3 and u_stop7 run on to a wrap station's
# registers over up to 100 um. On the stop's routed views 59 of them broke
# the slew limit at SS by up to 150 ps, and a stop's pin has no cell to size
# (top-eco-03). Each net from a ring output to the top's cells therefore
# gets a buffer beside the stop's pin.
set ring_buffer BUFx4f_ASAP7_75t_R
set ring_master [[ord::get_db] findMaster $ring_buffer]
set block [ord::get_db_block]
set ring_nets {}
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[$iterm isOutputSignal] && [string match ring_out_* [[$iterm getMTerm] getName]]} {
        set driver $iterm
      }
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver ne "" && [llength $loads] > 0} {
    lappend ring_nets [list $driver $loads]
  }
}
set ring_buffers 0
foreach entry $ring_nets {
  lassign $entry driver loads
  set buffer [odb::dbInst_create $block $ring_master ring_buffer_$ring_buffers]
  set buffered_net [odb::dbNet_create $block ring_buffer_net_$ring_buffers]
  [$buffer findITerm A] connect [$driver getNet]
  [$buffer findITerm Y] connect $buffered_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  lassign [$driver getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr ring_buffers
}
puts "place: buffered $ring_buffers ring outputs at the wrap stations"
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
