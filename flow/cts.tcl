# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and timing repair
# ============================================================================
source flow/settings.tcl
source flow/backend.tcl
open_stage $build_dir/placed.odb
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
set_max_fanout $max_fanout [current_design]

# ============================================================================
# SRAM clock pins
# ============================================================================
# The SRAM clock pins leave the net while the register tree is built, so the
# tree builder does not balance them with the flops. Each is hung on its own
# tap after the tree, ahead of its capture registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend srams $inst
    $pin disconnect
  }
}

# ============================================================================
# Trunks and register trees
# ============================================================================
source flow/clock_trunk.tcl
source flow/clock_loads.tcl
write_db $build_dir/cts_tree.odb

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# SRAM taps
# ============================================================================
# Each SRAM takes its clock from the tree net whose arrival, with the tap's
# buffers, lies about sram_clock_advance ahead of the mean arrival at its
# capture registers. The tap is a chain of buffers from beside the tap
# net's driver to the edge of the keep-out zone below the clock pin, one
# for every sram_tap_span of the way: the tap adds only a pin to the tree's
# net, and no wire of the chain is longer than the span. In run r14 one
# buffer at the SRAM loaded the tree's net with the whole wire and slowed
# the capture registers' clock edges to 187 ps; in the next trial one
# buffer beside the driver left 0.41 ns edges at the far SRAM pins.
# Longest wire of a tap's chain, in um (kept here and not in settings.tcl,
# whose every change reruns the flow from the floorplan)
set sram_tap_span 300.0

proc capture_clock_pins {inst} {
  set wrapper [file dirname [$inst getName]]
  return [get_pins $wrapper/rdata*/CLK]
}

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The chain's end, at the edge of the keep-out zone below the clock pin
proc tap_end {inst} {
  global sram_tap_offset
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set offset [ord::microns_to_dbu $sram_tap_offset]
  set y [expr {[$inst getOrient] eq "MX" ? $y + $offset : $y - $offset}]
  return [list $x $y]
}

# The chain's start, beside the driver of the tap net
proc tap_start {driver} {
  set source [$driver getInst]
  lassign [$source getLocation] x y
  return [list [expr {$x + [[$source getMaster] getWidth]}] $y]
}

proc tap_buffers {start end} {
  global sram_tap_span
  lassign $start x0 y0
  lassign $end x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  return [expr {max(1, int(ceil($length / $sram_tap_span)))}]
}

# Arrival queries crash on a timing graph that is not yet built
report_worst_slack -max
set report [open $build_dir/reports/sram_taps.txt w]
puts $report [format "%-22s %9s %9s %9s %8s %6s  %s" sram capture tap target buffers extra "tap net"]
set taps {}
foreach inst $srams {
  set captures [capture_clock_pins $inst]
  if {[llength $captures] == 0} {
    error "[$inst getName] has no capture registers"
  }
  set sum 0.0
  foreach pin $captures {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  set capture [expr {$sum / [llength $captures]}]
  set end [tap_end $inst]

  # Walk up from the first capture register's leaf buffer to the first net
  # that is early enough, with the chain that its place needs, and has room
  # for one more load
  set net [[sta::sta_to_db_pin [lindex $captures 0]] getNet]
  set tap_net $net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set count [tap_buffers [tap_start $driver] $end]
    set target [expr {$capture - $sram_clock_advance - $count * $sram_tap_buffer_delay}]
    set tap_net $net
    if {$arrival <= $target && [llength [$net getITerms]] <= $max_fanout} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }

  # A net one level up can come far ahead of the target (0.95 ns of advance
  # in run r17), so the chain takes extra buffers for the rest
  set extra [expr {max(0, int(round(($target - $arrival) / $sram_tap_buffer_delay)))}]
  lappend taps [list $inst $tap_net $extra]
  puts $report [format "%-22s %9.3f %9.3f %9.3f %8d %6d  %s" [$inst getName] $capture $arrival $target $count $extra [$tap_net getName]]
}
close $report

# Buffers placed by hand, since the estimator refuses edits in this state,
# evenly along the way, first east or west and then north or south
foreach tap $taps {
  lassign $tap inst tap_net extra
  set wrapper [file dirname [$inst getName]]
  set end [tap_end $inst]
  set start [tap_start [$tap_net getFirstOutput]]
  set count [expr {[tap_buffers $start $end] + $extra}]
  lassign $start x0 y0
  lassign $end x1 y1
  set run_x [expr {abs($x1 - $x0)}]
  set length [expr {$run_x + abs($y1 - $y0)}]
  set input $tap_net
  for {set k 0} {$k < $count} {incr k} {
    set suffix [expr {$k == 0 ? "" : "_$k"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] $wrapper/clock_tap$suffix]
    set output [odb::dbNet_create $block $wrapper/sram_clock$suffix]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set along [expr {$length * $k / $count}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - $run_x}]
      set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  [$inst findITerm A_CLK] connect $input
}

# ============================================================================
# Clock fanout
# ============================================================================
# The tree builder can leave a buffer with more than eight clusters below
# it. Its loads are split by position into groups of eight at most, each
# behind a new buffer at the group's centre.
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $max_fanout} {
    continue
  }
  set groups [expr {($count + $max_fanout - 1) / $max_fanout}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    buffer_clock_loads $block $net $cts_root_buffer [$inst getName]_split_$group [lmap member $members {lindex $member 2}]
  }
  incr split
}
puts "clock buffers split by fanout: $split"

# ============================================================================
# Clock buffer keep-out
# ============================================================================
# No clock buffer but an SRAM's own tap lies within sram_clock_zone of its
# clock pin, in x and in y, to keep the supply current away from the pin.
# A buffer found there moves straight into the band to the zone's edge.
set sram_clock_zone 40.0
set zone [ord::microns_to_dbu $sram_clock_zone]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    continue
  }
  foreach sram $srams {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
    if {abs($x - $pin_x) >= $zone || abs($y - $pin_y) >= $zone} {
      continue
    }
    set height [$box getDY]
    if {[$sram getOrient] eq "MX"} {
      set y [expr {$pin_y + $zone + $height}]
    } else {
      set y [expr {$pin_y - $zone - 2 * $height}]
    }
    $inst setLocation [$box xMin] $y
    incr moved
  }
}
puts "clock buffers moved out of SRAM clock zones: $moved"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Repair after the tree
# ============================================================================
# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists. The scan enable is left free, so that the
# shift paths get hold repair too, and its net gets its buffer tree here.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_all_modes
detailed_placement
estimate_parasitics -placement

repair_setup_without_chains $cts_setup_margin $cts_setup_passes -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
report_stage cts
report_clock_skew -digits 3 >> $build_dir/reports/cts.txt
report_clock_latency -digits 3 > $build_dir/reports/cts_latency.txt
report_sram_clocks $build_dir/reports/cts_sram_clocks.txt

write_db $build_dir/cts.odb
