# ring_stop repair and detailed placement
source flow/common.tcl
source flow/ring_stop/setup.tcl

read_db $build/3_1_global_place.odb
prepare_design
read_sdc $flow_sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# Buffer ports and repair slew, load and fanout
# The ring ports keep no port buffer. The macros stand flush with the west and
# east edges, so the buffers of 560 ring pins landed in the rows above the
# queues and the banks, and their wires ran up over the macros and overflowed
# there (route-04). Each ring pin has one register behind it, and repair
# buffers the wire where it needs it.
buffer_ports -inputs -outputs
set ring_buffers {}
foreach port [$block getBTerms] {
  if {![string match ring_* [$port getName]]} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      lappend ring_buffers [$inst getName]
    }
  }
}
if {[llength $ring_buffers] > 0} {
  remove_buffers {*}$ring_buffers
}
puts "place: removed [llength $ring_buffers] ring port buffers"
repair_design
estimate_parasitics -placement

# Upsize the reset tree
# Synthesis builds it from BUFx2 at a fanout of about ten, and timing repair
# resizes few of them. Rebuilding it in repair_design instead gives chains of
# ten and more buffers, so the tree is kept and every buffer in it, past its
# inverters too, is upsized.
proc upsize_tree {net master} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} $cell]} {
      continue
    }
    if {[string match BUFx* $cell]} {
      $inst swapMaster $master
      incr count
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        incr count [upsize_tree [$out getNet] $master]
      }
    }
  }
  return $count
}
set upsized [upsize_tree [[$block findBTerm rst_n] getNet] [[ord::get_db] findMaster $tree_buffer]]
puts "place: upsized $upsized buffers under rst_n to $tree_buffer"
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin 0 -max_utilization 70
estimate_parasitics -placement

# Legalize, then repair and legalize again
# Legalization moves the repaired cells and costs up to 70 ps, so a second,
# smaller repair starts from legal places.
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization 70
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new buffers
global_connect

# Check constraints
check_setup -verbose > $reports/place_check_setup.rpt

# Report
report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input fanout} -digits 1 >> $reports/place_timing.rpt
tee -file $reports/place_area.rpt {report_design_area}

# Count the Vt mix of the standard cells
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    incr flavour($vt)
  }
}
set total [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set vt_file [open $reports/place_vt.rpt w]
foreach vt {L R SL} {
  puts $vt_file [format "%-3s %6d %5.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $total}]]
}
close $vt_file
report_cell_usage -verbose -file $reports/place_cells.rpt

write_db $build/3_place.odb
write_verilog $build/3_place.v
