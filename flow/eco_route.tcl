# Detailed route of an ECO pass
source flow/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set result $::env(ECO_RESULT)
read_db $build/${result}_unrouted.odb
prepare_design
set block [ord::get_db_block]

# Route the changed nets
# A stop with DRT-1231 takes the wire off the named pin's net in the
# unrouted database and ends with code 3, so that the ECO tries again.
set route_iterations 40
set route_log $build/logs/${result}_route.log
file delete -force $reports/${result}_drc.rpt
set route [list detailed_route -output_drc $reports/${result}_drc.rpt -droute_end_iter $route_iterations -verbose 1]
if {[catch {tee -file $route_log $route} message]} {
  set log_file [open $route_log]
  set found [regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} [read $log_file] -> inst_name term_name]
  close $log_file
  if {!$found} {
    write_db $build/${result}_failed.odb
    error "eco: detailed route stopped: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  if {[$net getWire] eq "NULL"} {
    write_db $build/${result}_failed.odb
    error "eco: detailed route stopped at $inst_name/$term_name, whose net has no wire to take off"
  }
  puts "eco: route stopped at $inst_name/$term_name without an access point, taking the wire off [$net getName]"
  odb::dbWire_destroy [$net getWire]
  write_db $build/${result}_unrouted.odb
  exit 3
}

# Count the markers
set markers 0
if {[file exists $reports/${result}_drc.rpt]} {
  set drc_file [open $reports/${result}_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $drc_file
}
puts "eco: $markers router markers"
close [open $reports/${result}_drc.rpt a]

# Leave the markers of an earlier pass to the next one
# The next pass routes the nets of every marker again. At the top, three
# markers stood between top wires and a stop's blocked edge after the first
# pass (top-route-06).
if {($markers > 0 && $::env(ECO_PASS) == 3) || ![design_is_routed]} {
  write_db $build/${result}_failed.odb
  error "eco: detailed route left $markers markers"
}
write_db $build/$result.odb
