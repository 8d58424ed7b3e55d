# Utilization and Vt mix of each level

set target_pct 56.0
set tolerance_pct 4.0
set slvt_limit_pct 28.0
set failures 0

# Return the standard cell and macro areas of a block, in um2
proc areas {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  list $cells $macros $core_area
}

# Check that a database is placed, with scan flops and without a tree
proc describe {block} {
  set flops 0
  set scan_flops 0
  set clock_buffers 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match SDFH* $name]} {
      incr scan_flops
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr clock_buffers
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  list $flops $scan_flops $clock_buffers $unplaced
}

# Read the database
set database $::env(CHECK_DB)
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]

# Utilization after placement
if {$::env(CHECK_KIND) eq "utilization"} {
  lassign [describe $block] flops scan_flops clock_buffers unplaced
  puts "utilization: [$block getName]: $scan_flops scan flops of $flops flops, $clock_buffers clock tree cells, $unplaced unplaced instances"
  if {$unplaced > 0 || $scan_flops == 0 || $clock_buffers > 0} {
    puts "utilization: the database must be placed, with scan flops and before the clock tree"
    incr failures
  }
  lassign [areas $block] cells macros core_area
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  set passed [expr {abs($utilization - $target_pct) <= $tolerance_pct}]
  puts [format "utilization: %s: %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% +- %.0f: %s" \
    [$block getName] $utilization $cells $macros $core_area $target_pct $tolerance_pct [expr {$passed ? "pass" : "miss"}]]
  if {!$passed} {
    incr failures
  }
}

# SLVT share of the level's cells
# Taps, fillers and decaps are no logic and are left out of the count.
if {$::env(CHECK_KIND) eq "vt"} {
  array set count {L 0 R 0 SL 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      incr count($vt)
    } else {
      incr count(other)
    }
  }
  set total [expr {$count(L) + $count(R) + $count(SL)}]
  if {$total == 0 || $count(other) > 0} {
    puts "utilization: [$block getName]: $total kit cells and $count(other) cells of no known Vt"
    incr failures
  } else {
    set share [expr {100.0 * $count(SL) / $total}]
    set passed [expr {$share <= $slvt_limit_pct}]
    puts [format "utilization: %s: SLVT %d of %d cells, %.1f%% (LVT %d, RVT %d), limit %.0f%%: %s" \
      [$block getName] $count(SL) $total $share $count(L) $count(R) $slvt_limit_pct [expr {$passed ? "pass" : "miss"}]]
    if {!$passed} {
      incr failures
    }
  }
}

exit [expr {$failures > 0}]
