# Boxes of the placed top for its layout picture
source flow/common.tcl
source flow/ring_top/setup.tcl

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

# Write one box in um
proc put_box {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# Outline, keep-out and the M9 straps
put_box $out die [$block getDieArea]
foreach blockage [$block getBlockages] {
  put_box $out blockage [$blockage getBBox]
}
foreach net_name {VDD VSS VDD_PLL} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        put_box $out strap_$net_name $box
      }
    }
  }
}

# Macros and cells by unit
set units {u_wrap_west u_wrap_east u_cfg_injector u_reset_dist u_pll_ctrl u_clock_root}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out macro_[$inst getOrient] [$inst getBBox]
    continue
  }
  if {[string match FILLER* [$master getName]]} {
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

# Pins and bumps
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "bump" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out $kind $box
    }
  }
}
close $out
puts "layout_boxes: wrote $::env(IMAGE_BOXES)"
