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
# caller's scope ahead of the repair. setup_flags go to the setup repair.
proc eco_round {block stage setup_margin edits {setup_flags {}}} {
  global eco_setup_passes hold_margin fill_cells build_dir
  set before [net_snapshot $block]
  remove_fillers
  global_route -start_incremental
  uplevel 1 $edits
  repair_design_all_modes
  repair_timing -setup -setup_margin $setup_margin -max_passes $eco_setup_passes -skip_last_gasp \
    {*}$setup_flags
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose

  destroy_touched_wires $block $before $stage
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$stage.rpt

  filler_placement $fill_cells
  detailed_route_with_antennas $stage
}

# Range of clock arrivals at the slow corner that useful skew may use: a
# register's clock must stay within skew_bar of the earliest and of the
# latest register of its clock, so that the clock report's skew bar still
# holds. The arrivals carry the late derate, which makes the range a little
# narrower than the report's.
proc clock_window {clock_name skew_bar} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne $clock_name} {
      continue
    }
    if {![string match sg13g2_*df* [get_property [$pin instance] ref_name]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock window %s: registers %.3f to %.3f ns, useful skew within %.3f to %.3f ns" \
    $clock_name $earliest $latest [expr {$latest - $skew_bar}] [expr {$earliest + $skew_bar}]]
  return [list [expr {$latest - $skew_bar}] [expr {$earliest + $skew_bar}]]
}

# A register that misses setup, while the paths that it launches have the
# buffer's delay (step) and room to spare, its hold at the fast corner has
# hold_room and its later clock stays inside window, moves behind one buffer
# of its leaf clock net. The registers of one leaf net share the buffer.
# Returns the number moved.
proc delay_capture_clocks {block master prefix step room hold_room window} {
  set moved [dict create]
  set count 0
  # Path queries crash on a timing graph that is not yet built
  report_worst_slack -max
  # Each path query frees the paths of the one before, so the endpoints are
  # read out first
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0] {
    lappend ends [list [get_property $path slack] [sta::sta_to_db_pin [get_property $path endpoint]]]
  }
  foreach end $ends {
    lassign $end slack iterm
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set name [$inst getName]
    if {[get_property [get_pins $name/CLK] arrival_max_rise] + $step > [lindex $window 1]} {
      continue
    }
    set launched [find_timing_paths -path_delay max -from [get_pins $name/CLK]]
    if {[llength $launched] == 0 || [get_property [lindex $launched 0] slack] < $step + $room} {
      continue
    }
    set held [find_timing_paths -path_delay min -to [get_pins $name/D]]
    if {[llength $held] > 0 && [get_property [lindex $held 0] slack] < $hold_room} {
      continue
    }
    dict lappend moved [[$clock getNet] getName] $clock
    incr count
  }
  set index 0
  dict for {net_name clocks} $moved {
    buffer_clock_loads $block [$block findNet $net_name] $master ${prefix}_$index $clocks
    puts "useful skew: [llength $clocks] registers of $net_name behind ${prefix}_$index"
    incr index
  }
  return $count
}
