# ring_stop clock tree
source flow/common.tcl
source flow/clock_leaves.tcl
source flow/ring_stop/setup.tcl

read_db $build/3_place.odb
prepare_design
read_sdc $flow_sdc
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree is routed on
# M5 and above at about 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a separate macro tree, which clocks them
# well apart from their registers. They are hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: took [llength $sram_clock_pins] SRAM clock pins off the clock net"

# Upsize the clock gates
# Synthesis maps every gate to ICGx1, which then drives a subtree of up to
# 513 flops through its own buffers. The gates and tree buffers are SLVT,
# because the LVT tree took 333 ps of the stop's 250 ps budget (cts-01).
set clock_gate ICGx4_ASAP7_75t_SL
set gate_master [[ord::get_db] findMaster $clock_gate]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: upsized $gates clock gates to $clock_gate"

# Split large clock gates by place
# The egress write gate clocks 513 flops across all eight banks, and its
# subtree alone was deeper than the stop's whole latency budget. Each gate
# over the limit is cloned into groups of neighbouring flops, sorted by x.
set gate_limit 80
set gate_group 64
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list $iterm [lindex [$iterm getAvgXY] 1]]
    }
  }
  if {[llength $sinks] <= $gate_limit} {
    continue
  }
  set sinks [lmap entry [lsort -integer -index 1 $sinks] {lindex $entry 0}]
  set groups [expr {int(ceil(double([llength $sinks]) / $gate_group))}]
  set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {$group == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
      set net [odb::dbNet_create $block [$gated_net getName]_split$group]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [centre_of $members] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
  }
  puts "cts: split [$inst getName] over [llength $sinks] flops into $groups gates"
}

# Build the tree from SLVT BUFx12f and larger on M5
# Clusters of 20 flops within 25 um and buffers every 40 um gave the least
# skew of the trees tried (cts-01).
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 25
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers 40 -repair_clock_nets

# Split wide leaves and bring their buffers to the flops
# A leaf over 30 um, half-perimeter, is cut in up to four groups, and a leaf
# buffer over 20 um from its flops' centre is moved there.
split_wide_leaves $block 30000 4
move_leaf_buffers $block 20000

# Find the leaf nets of the ungated tree
# The walk goes down from the clock port through buffers and inverters only,
# so that no SRAM lands behind a clock gate.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      incr flops
    }
  }
  if {$flops > 0} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
}
puts "cts: [llength $leaves] leaf nets on the ungated tree"

# Give each SRAM its own buffer beside the nearest leaf buffer
# The buffer takes the input of the leaf's parent, so the SRAM is clocked one
# stage ahead of that leaf's flops. The SRAMs' write registers sit behind
# clock gates, whose branches arrive about 60 ps ahead of the ungated leaves
# at FF, and the SRAMs need 50 ps of hold. Hung on the leaf itself, the two
# 25 fF clock pins of a regfile slowed its flops by about 100 ps.
set macro_clocks [dict create]
set sram_buffers 0
foreach iterm $sram_clock_pins {
  dict lappend macro_clocks [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_clocks {
  lassign [centre_of $iterms] pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  incr sram_buffers
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_buffers]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  set source_net [[$leaf_buffer findITerm A] getNet]
  set parent [[$source_net getFirstOutput] getInst]
  if {[regexp {^BUF} [[$parent getMaster] getName]]} {
    set source_net [[$parent findITerm A] getNet]
  }
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside %s, %.1f um away" $name [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
}

# Reorder the scan chains by clock leaf
source flow/scan_reorder.tcl

# Buffer the input ports that meet logic
# The ring ports lose their port buffers at placement, and a ring register
# near its pin then had none, while the reorder hangs each chain's first
# flop straight on its scan_in port. Each such port gets a buffer beside
# the cells that it drives.
set port_buffer BUFx2_ASAP7_75t_R
set buffered_ports 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads {}
  set clock_port 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clock_port 1
    }
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || $clock_port || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$buffered_ports]
  set buffered_net [odb::dbNet_create $block port_buffer_net_$buffered_ports]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  lassign [centre_of $loads] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr buffered_ports
}
puts "cts: buffered $buffered_ports input ports that met logic"

# Legalize the tree buffers
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# Read the constraints again on the built tree
# Port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Report the tree
file delete $reports/cts_skew.rpt
foreach corner {ss ff} {
  tee -quiet -append -file $reports/cts_skew.rpt "report_clock_skew -setup -scenes $corner -digits 1"
  tee -quiet -append -file $reports/cts_skew.rpt "report_clock_skew -hold -scenes $corner -digits 1"
  tee -quiet -append -file $reports/cts_skew.rpt "report_clock_latency -scenes $corner -digits 1"
}
report_worst_slack -max -digits 1 > $reports/cts_pre_repair.rpt
report_tns -digits 1 >> $reports/cts_pre_repair.rpt
report_worst_slack -min -digits 1 >> $reports/cts_pre_repair.rpt

# Free the HB delay cells for hold repair
# The platform bars every xp cell, and plain buffers took about 8,000 cells
# to pad the SRAMs' inputs.
unset_dont_use [get_lib_cells HB*]

# Repair setup, then hold with a margin
# The margin covers the few ps that flat timing loses inside the stop.
set repair_utilization 75
set hold_margin 10
repair_timing -setup -setup_margin 0 -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization

detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# Repair both again on the legalized cells
# Legalization moved some HB delay cells away from the pins they pad, and
# their long wires then slowed the hop's decision paths by up to 150 ps
# (cts-03). The second setup repair takes those cells out, and the second
# hold repair places new ones.
repair_timing -setup -setup_margin 0 -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report by corner
set timing_file [open $reports/cts_timing.rpt w]
foreach corner {ss ff} {
  puts $timing_file [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f mean latency %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min] \
    [mean_clock_arrival core_clk $corner]]
}
close $timing_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.rpt
tee -file $reports/cts_area.rpt {report_design_area}

write_db $build/4_cts.odb
