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
      lappend unsized $name
    }
  }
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
puts "eco_slew: [llength [lsort -unique $resized]] drivers sized up, [llength $left] pins left over the limit"
foreach name [lsort -unique $unsized] {
  puts "eco_slew: no stronger driver for $name"
}
