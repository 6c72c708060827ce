# ============================================================================
# macro_diodes.tcl : antenna diodes at the SRAMs' pins
# ============================================================================
# check_antennas sees neither the SRAMs' own wires nor their gates, and a
# diode or a driver protects a gate only from the metal layer that joins
# it. Every SRAM input therefore gets a diode beside its pin, and every gate
# that an SRAM output drives gets one beside the gate. A pin that already
# has a diode on its net within reach (a tied SRAM input, its tie cell)
# keeps what it has, so the step can run again after an ECO. The reach at
# an SRAM pin spans the keep-out in front of its edge. Placed cells are
# locked while the diodes are legalised, so that nothing else moves (an
# unlocked trial moved the placed design by 2% of its wire length).

set diode_cell          sg13g2_antennanp
set sram_pin_reach      40.0
set gate_pin_reach      8.0

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A diode, or a tie cell for a tied SRAM input, on net within reach of the point
proc protected_near {net point reach tie_counts} {
  global diode_cell
  lassign $point x y
  set limit [ord::microns_to_dbu $reach]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master ne $diode_cell && !($tie_counts && [string match sg13g2_tie* $master])} {
      continue
    }
    lassign [inst_point $inst] ix iy
    if {abs($ix - $x) + abs($iy - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# Points that need a diode: each SRAM input pin, and each standard cell input
# on a net that an SRAM output drives
proc macro_diode_points {block} {
  global diode_cell sram_pin_reach gate_pin_reach
  set points {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set point [pin_point $iterm]
        if {![protected_near $net $point $sram_pin_reach 1]} {
          lappend points [list $net $point [$inst getName]/[[$iterm getMTerm] getName]]
        }
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $diode_cell} {
          continue
        }
        set point [pin_point $load]
        if {![protected_near $net $point $gate_pin_reach 0]} {
          lappend points [list $net $point [$load_inst getName]/[[$load getMTerm] getName]]
        }
      }
    }
  }
  return $points
}

# One diode a point, put down at the point and legalised; returns the
# number of diodes added
proc add_macro_diodes {block prefix report_file} {
  global diode_cell
  set master [[ord::get_db] findMaster $diode_cell]
  set points [macro_diode_points $block]
  if {[llength $points] == 0} {
    set report [open $report_file w]
    puts $report "every SRAM pin and every gate that an SRAM drives has a diode"
    close $report
    puts "$prefix: no SRAM pin without a diode"
    return 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set report [open $report_file w]
  set index 0
  set added {}
  foreach entry $points {
    lassign $entry net point pin
    set name ${prefix}_$index
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[incr index]
    }
    set diode [odb::dbInst_create $block $master $name]
    lassign $point x y
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added [list $diode $point $pin]
    incr index
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set farthest 0.0
  foreach entry $added {
    lassign $entry diode point pin
    lassign $point x y
    lassign [inst_point $diode] dx dy
    set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "%-16s %8.2f um  %s" [$diode getName] $distance $pin]
  }
  close $report
  puts [format "%s: %d diodes at SRAM pins and the gates they drive, farthest %.2f um from its pin" \
    $prefix [llength $added] $farthest]
  return [llength $added]
}
