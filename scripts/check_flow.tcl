# Constraint and supply checks of the placed stop
source flow/common.tcl
source flow/ring_stop/setup.tcl

set database $build/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set sdc $flow_sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
puts "check_flow: reading $database with $sdc"
read_db $database
prepare_design
set block [ord::get_db_block]
set failures 0

# Report one check
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "check_flow: PASS $name: $detail"
  } else {
    puts "check_flow: FAIL $name: $detail"
    incr failures
  }
}

# Read the constraints and catch names that match nothing
tee -variable sdc_log "read_sdc $sdc"
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no .* match)} $sdc_log]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $sdc_log]
verdict sdc_names [expr {$unmatched == 0 && $warnings == 0}] "$unmatched names that match nothing, $warnings warnings while reading"

# Every endpoint constrained and every clock defined
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose}
set lines [regexp -all -line {\S} $setup_log]
verdict check_setup [expr {$lines == 0}] "[expr {$lines ? [lindex [split [string trim $setup_log] \n] 0] : "clean"}]"
set endpoints [llength [sta::endpoints]]
verdict endpoints [expr {$endpoints > 0}] "$endpoints timing endpoints"

# Every supply pin on its net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
verdict supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 4]"

# Every supply net joined into one grid
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net} message]
  verdict grid_$net [expr {$result == 0}] [expr {$result ? $message : "connected"}]
}

if {$failures > 0} {
  puts "check_flow: $failures checks failed"
  exit 1
}
puts "check_flow: all checks passed"
