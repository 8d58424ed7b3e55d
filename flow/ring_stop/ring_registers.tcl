# Ring stage registers of the stop

# Trace the registers behind a ring input
# A ring input drives its stage A register directly or through the reset gate.
proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[registers_behind [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Trace the register ahead of a ring output, through its inverter
proc register_ahead {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {$depth == 0} {
      return ""
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        set found [register_ahead [$in getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# List stage A and stage B registers with the heights of their ring pins
# Repair may have put buffers on the ring wires, so a placed stop is traced
# to a greater depth than the synthesized netlist.
proc ring_stage_registers {block depth} {
  set stage_a {}
  set stage_b {}
  set constant_outputs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match ring_in_* $name]} {
      foreach inst [registers_behind [$bterm getNet] $depth] {
        lappend stage_a [list $y $inst]
      }
    } elseif {[string match ring_out_* $name]} {
      set inst [register_ahead [$bterm getNet] $depth]
      if {$inst eq ""} {
        incr constant_outputs
      } else {
        lappend stage_b [list $y $inst]
      }
    }
  }
  return [list $stage_a $stage_b $constant_outputs]
}
