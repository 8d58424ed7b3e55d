# Instance boxes of a placed stop for the layout picture
source flow/ring_stop/setup.tcl

set database $::env(IMAGE_DB)
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(IMAGE_BOXES) w]

# Write one box in um
proc put_box {out kind box} {
  global dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Outline, core and hop column
put_box $out die [$block getDieArea]
put_box $out core [$block getCoreArea]
set region [$block findRegion hop_column]
if {$region ne "NULL"} {
  put_box $out region [lindex [$region getBoundaries] 0]
}

# Macros and cells by unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out macro_[$inst getOrient] [$inst getBBox]
    continue
  }
  set kind other
  if {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    foreach unit $units {
      if {[string match $unit/* [$inst getName]]} {
        set kind $unit
        break
      }
    }
  }
  put_box $out $kind [$inst getBBox]
}

# Pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out pin $box
    }
  }
}
close $out
puts "layout_boxes: wrote $::env(IMAGE_BOXES)"
