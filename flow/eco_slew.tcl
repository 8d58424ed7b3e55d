# Slew repair by driver size on the extracted wires
# repair_design times the nets that it changes without their wires
# (EST-0027), so a driver whose slew comes from its routed wire keeps its
# size (route-10: 39 pins at SS, INVx1 cells driving the ring outputs across
# half the stop). Sourced by flow/eco.tcl with the parasitics loaded.

# List the pins over their slew limit at the slow corner
# Every line of the report must be understood, so that a changed format
# stops the pass instead of hiding violators.
proc slew_violators {report} {
  report_check_types -max_slew -violators -scenes ss -no_line_splits > $report
  set violators {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend violators $pin
    } elseif {$line ne "" && $line ne "max slew" && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] \
        && ![regexp {^-+$} $line]} {
      close $file
      error "eco_slew: slew report line not understood: $line"
    }
  }
  close $file
  lsort -unique $violators
}

# Return the next stronger cell of the same function and threshold voltage
proc stronger_cell {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> function drive flavor]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${function}x*_$flavor] {
    set name [get_name $cell]
    if {![regexp "^${function}x(\[0-9\]+)f?_${flavor}\$" $name -> size]} {
      continue
    }
    if {[string match *x1p* $name] || [string match DFFHQx4* $name]} {
      continue
    }
    if {$size > $drive && ($best eq "" || $size < $best_drive)} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

# Size each violator's driver up a step, and again while it stays over
set slew_report $reports/${result}_slew.rpt
set resized {}
set unsized {}
set port_nets {}
set port_repeater BUFx6f_ASAP7_75t_R
set repeaters 0
for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators $slew_report]
  puts "eco_slew: round $round, [llength $violators] pins over the slew limit at SS"
  if {[llength $violators] == 0} {
    break
  }
  set drivers {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend unsized $name
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
      continue
    }
    set found 0
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
      set found 1
    }
    if {!$found} {
      set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
      if {[llength $ports] == 1 && [get_property $ports direction] eq "input"} {
        lappend port_nets [get_full_name [get_nets -of_objects $pin]]
      } else {
        lappend unsized $name
      }
    }
  }

  # Put a repeater beside each input port whose own wire is too slow
  # The port's driver lies outside the level, so the wire is cut at the pin.
  # A ring input runs half the stop to its register, and the router took
  # ring_in_payload[23] over 220 um of wire around the ingress macros, which
  # read 364.8 ps at SS (route-12).
  foreach name [lsort -unique $port_nets] {
    set net [$block findNet $name]
    set port [lindex [$net getBTerms] 0]
    set loads [$net getITerms]
    incr repeaters
    set repeater_name port_repeater_${pass}_$repeaters
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $port_repeater] $repeater_name]
    set repeated_net [odb::dbNet_create $block ${repeater_name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $repeated_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated_net
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$repeater getMaster] getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$repeater getMaster] getHeight])}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts "eco_slew: $repeater_name repeats $name beside its pin"
  }
  set port_nets {}
  foreach name [lsort -unique $drivers] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
      lappend unsized $name
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
    lappend resized $name
  }
}
set left [slew_violators $slew_report]
puts "eco_slew: [llength [lsort -unique $resized]] drivers sized up, $repeaters port repeaters, [llength $left] pins left over the limit"
foreach name [lsort -unique $unsized] {
  puts "eco_slew: no stronger driver for $name"
}
