# ============================================================================
# eco_nets.tcl : ECO round on a routed database
# ============================================================================

# Pins and place of every cell, to find the nets that the repair touches
proc net_snapshot {block} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Wires of every net whose pins changed or moved are destroyed and routed
# again; the rest keep their routing.
proc destroy_touched_wires {block before stage} {
  set after [net_snapshot $block]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "$stage: $touched nets routed again"
}

# One round: incremental global route around the repair, wires of touched
# nets destroyed, fill and detailed routing. The edits script runs in the
# caller's scope ahead of the repair.
proc eco_round {block stage setup_margin edits} {
  global eco_setup_passes hold_margin fill_cells build_dir
  set before [net_snapshot $block]
  remove_fillers
  global_route -start_incremental
  uplevel 1 $edits
  repair_design_all_modes
  repair_timing -setup -setup_margin $setup_margin -max_passes $eco_setup_passes -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose

  destroy_touched_wires $block $before $stage
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$stage.rpt

  filler_placement $fill_cells
  detailed_route_with_antennas $stage
}
