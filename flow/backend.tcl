# ============================================================================
# backend.tcl : shared steps of the stages after placement
# ============================================================================

# Routed session: propagated clocks, port budgets from the built tree and the
# scan enable free, so that repair sees the shift paths too
proc open_routed_stage {database} {
  global signal_layers clock_layers layer_adjustments dont_use_cells max_fanout
  set ::clock_tree_built 1
  open_stage $database
  unset_case_analysis [get_ports scan_en]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
  set_max_fanout $max_fanout [current_design]
}

# Parasitics of the routed wires by the platform's extraction rules. The
# database must be written first, because extraction drops the router's
# patches.
proc extract_routed {spef} {
  global rcx_rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
}

# Parasitics of one sign-off corner: the nominal extraction with its
# capacitance scaled by the corner's factor, resistance nominal
proc extract_corner {corner spef} {
  global rcx_rules cap_factor
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
  write_spef $spef
}

# Detailed routing, then antenna diodes and the router again for what the
# routing left over
proc detailed_route_with_antennas {stage} {
  global build_dir droute_iterations antenna_rounds antenna_ratio_margin fill_cells
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $build_dir/reports/${stage}_antennas.txt] == 0} {
      break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_ratio_margin
    filler_placement $fill_cells
    detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  }
  check_antennas -report_file $build_dir/reports/${stage}_antennas.txt
  global_connect
}

# Design repair with scan_mode free, since a net that case analysis holds
# constant is not repaired, and sign-off's shift mode judges its fanout (the
# reset bypass inverter drove 12 loads in run r14). The margins leave room
# for sign-off's extraction, which read up to 17% more capacitance on long
# nets than the flow's estimate (run r14).
proc repair_design_all_modes {} {
  global repair_slew_margin repair_cap_margin
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  set_case_analysis 0 [get_ports scan_mode]
}

# Setup repair, then the chains of rebuffer cells that it strings on side
# paths taken out again (21 in a row, 2.0 ns, on the worst path of run r14),
# and a second pass by sizing and pin swaps alone. A chain is three or more
# rebuffer cells, each driving only the next. The caller legalises.
proc repair_setup_without_chains {margin passes parasitics} {
  repair_timing -setup -setup_margin $margin -max_passes $passes -skip_last_gasp
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    set before [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]}]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    set after [expr {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]}]
    if {$before && $after} {
      lappend chained [$inst getName]
      lappend chained [[$driver getInst] getName]
      lappend chained [[[lindex $loads 0] getInst] getName]
    }
  }
  # remove_buffers is given instances, not names: it escapes the brackets of
  # a name such as g_lane\[0\] once more, and with no name found it removes
  # every buffer of the design, the clock tree too.
  set chained [lsort -unique $chained]
  set instances {}
  foreach name $chained {
    set instance [get_cells -quiet $name]
    if {$instance eq ""} {
      error "rebuffer chains: $name not found"
    }
    lappend instances $instance
  }
  puts "rebuffer chains: [llength $instances] cells removed"
  if {[llength $instances] > 0} {
    remove_buffers {*}$instances
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $margin -max_passes $passes -skip_last_gasp -skip_buffering
  }
}

proc slack_ns {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns_ns {scene side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

# Cells without fill, areas and timing, written to reports/STAGE.txt. Setup
# is read at the slow corner and hold at the fast one.
proc report_stage {stage} {
  global build_dir
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  file mkdir $build_dir/reports
  set file $build_dir/reports/$stage.txt
  set report [open $file w]
  puts $report [format "%-28s %12d" "cells" $cells]
  puts $report [format "%-28s %12.1f um2" "cell area" $cell_area]
  puts $report [format "%-28s %12.1f um2" "macro area" $macro_area]
  puts $report [format "%-28s %12.1f um2" "fill area" $fill_area]
  puts $report [format "%-28s %12.2f %%" "utilisation" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "%-28s %12.3f ns" "setup WNS slow" [slack_ns slow max]]
  puts $report [format "%-28s %12.3f ns" "setup TNS slow" [tns_ns slow max]]
  puts $report [format "%-28s %12.3f ns" "hold WNS fast" [slack_ns fast min]]
  puts $report [format "%-28s %12.3f ns" "hold TNS fast" [tns_ns fast min]]
  puts $report [format "%-28s %12.3f ns" "setup WNS fast" [slack_ns fast max]]
  puts $report [format "%-28s %12.3f ns" "hold WNS slow" [slack_ns slow min]]
  close $report

  set electrical $build_dir/reports/${stage}_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set lines [open $electrical]
  while {[gets $lines line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $kind
    }
  }
  close $lines
  set report [open $file a]
  dict for {kind count} $counts {
    puts $report [format "%-28s %12d" "$kind violations" $count]
  }
  close $report
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -scenes slow -digits 3 \
    > $build_dir/reports/${stage}_setup.txt
  report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
    -scenes slow -digits 3 >> $build_dir/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -scenes fast -digits 3 \
    > $build_dir/reports/${stage}_hold.txt
  report_checks -path_delay min -sort_by_slack -format full_clock_expanded -scenes fast -digits 3 \
    >> $build_dir/reports/${stage}_hold.txt
  puts [exec cat $file]
  return $counts
}

# Clock advance of each SRAM over its capture registers, and the nearest
# tree buffer to its clock pin other than its own tap
proc report_sram_clocks {file} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      lappend buffers [$inst getLocation]
    }
  }
  # Arrival queries crash on a timing graph that is not yet built
  report_worst_slack -max
  set report [open $file w]
  puts $report [format "%-22s %9s %9s %9s %12s" sram capture clock advance "buffer (um)"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set wrapper [file dirname [$inst getName]]
    set sum 0.0
    set captures [get_pins $wrapper/rdata*/CLK]
    foreach pin $captures {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set capture [expr {$sum / [llength $captures]}]
    set clock [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    lassign [[$inst findITerm A_CLK] getAvgXY] found x y
    set nearest 1e9
    foreach location $buffers {
      lassign $location bx by
      set distance [expr {hypot($bx - $x, $by - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    puts $report [format "%-22s %9.3f %9.3f %9.3f %12.1f" [$inst getName] $capture $clock \
      [expr {$capture - $clock}] [ord::dbu_to_microns [expr {int($nearest)}]]]
  }
  close $report
}
