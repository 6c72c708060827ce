# ============================================================================
# eco_corners.tcl : ECO round on the parasitics of each corner
# ============================================================================
# The ECO stage repairs on the router's nominal parasitics, and sign-off then
# read setup 0.18 ns (r14) and 0.23 ns (r15) worse than the flow. This round
# times the ECO stage's database with the parasitics that corner_spef.tcl
# extracted and scaled for the slow and the fast corner, and repairs what
# misses there, with a small setup margin for the rest of the difference.
#
# The stage makes eco_corner_rounds rounds (ECO_ROUND 1, 2, ...), each on
# parasitics extracted from the database before it; the Makefile reads the
# count from the line below. Useful skew moves a register by one step a
# round, and a round's edits are timed on estimates until the next
# extraction. From round 2 on, registers that launch failing paths also get
# their clock earlier. Measured on the slow corner's extraction (run r21's
# database): round 1 -0.274 ns, round 2 -0.17 ns with the capture side alone
# and -0.09 ns with both sides, round 3 -0.051 ns.
set eco_corner_rounds 4
source flow/settings.tcl
source flow/backend.tcl
source flow/eco_nets.tcl
source flow/clock_loads.tcl
source flow/clock_balance.tcl
source flow/clock_sizes.tcl
set round $::env(ECO_ROUND)
if {![string is integer -strict $round] || $round < 1 || $round > $eco_corner_rounds} {
  error "ECO_ROUND must be 1 to $eco_corner_rounds, not '$round'"
}
set stage_in  [expr {$round == 1 ? "eco" : "eco_corners_[expr {$round - 1}]"}]
set stage_out [expr {$round == $eco_corner_rounds ? "eco_corners" : "eco_corners_$round"}]
open_routed_stage $build_dir/$stage_in.odb
set block [ord::get_db_block]

read_spef -corner slow $build_dir/${stage_in}_slow.spef
read_spef -corner fast $build_dir/${stage_in}_fast.spef
set electrical [report_stage ${stage_out}_before]

# Setup margin of this round, and the slowest clock edge at a register at the
# slow corner, in ns (kept here and not in settings.tcl, whose every change
# reruns the flow from the floorplan). Sign-off's limit is 150 ps at the
# typical corner, where edges were 0.78 times those of the slow corner (r15).
set corners_setup_margin 0.05
set clock_sink_slew      0.17
set clock_sink_buffer    sg13g2_buf_8
set macro_input_slew     0.45
set macro_input_buffer   sg13g2_buf_8

# Repair left a nand3b_1 driving 0.094 pF of wire on r20's worst path (1.08 ns,
# an edge of 1.3 ns) through every stage, and its rebuffering failed
# (RSZ-0075). A weak gate on a failing path whose output edge is slower than
# slow_output_slew gets a buf_8 beside it for the wire. After three rounds on
# r21's database the worst path still had an a22oi_1 with a 0.48 ns edge on
# 34 fF of wire (0.43 ns), so the bar is 0.4 ns.
set slow_output_slew     0.4
set slow_output_buffer   sg13g2_buf_8

# Useful skew for the registers that still miss setup. One buf_4 on a leaf
# net adds about 0.13 ns at the slow corner; on run r20's global-route
# database it moved 31 registers and took setup from -0.601 to -0.468 ns.
set skew_buffer          sg13g2_buf_4
set skew_step            0.15
set skew_room            0.05
set skew_hold_room       0.10

# The clock report's bar of 0.2 ns, less room for sign-off's extraction
set skew_bar             0.19

# Register moves of the last round. The solver's stage registers sit beside
# the logic that they feed, up to 1,500 um from the logic that drives them
# (step_q, r27). On r27's second-round database the buffered wire to
# step_q[11] took 0.44 ns over 1,093 um. A moved register drives its old
# loads through a buf_8 beside it, about 0.15 ns with the longer Q wire.
set move_wire_delay      0.00044
set move_buffer          sg13g2_buf_8
set move_buffer_delay    0.15
set move_launch_room     0.1
set move_min             100
set move_clock_reach     150

# Clock advance at launch registers (round 2). The advance is measured at the
# slow corner and is about 1.5 times that of the fast corner, whose hold it
# costs, so the room asked on top of it is smaller than the capture side's.
set advance_hold_room    0.05

# Registers that the tree builder hung on an upper net of the tree, far from
# its driver, get slow clock edges (up to 0.244 ns at the slow corner, 189 ps
# at the typical one, in r15). Those of one net move behind one new buffer at
# their centre.
proc buffer_slow_clock_sinks {block limit master} {
  set slow [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew > $limit} {
      dict lappend slow [[$clock getNet] getName] $clock
    }
  }
  set count 0
  dict for {name sinks} $slow {
    buffer_clock_loads $block [$block findNet $name] $master clock_sink_$count $sinks
    puts "eco_corners: [llength $sinks] registers of $name behind clock_sink_$count"
    incr count
  }
  return $count
}

# The SRAMs allow 0.5952 ns at an input. Sign-off's extraction read 0.5959 ns
# at u_map_1_2/u_macro/A_DIN[18] where this round read 0.5926 ns, so repair,
# which sizes only what misses, left its buf_2 driver (r15). Each buffer that
# drives a macro input slower than macro_input_slew is made a buf_8.
proc strengthen_macro_input_drivers {block limit master} {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew <= $limit} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      set name [[$cell getMaster] getName]
      if {![string match sg13g2_buf_* $name] || $name eq $master} {
        puts "eco_corners: [$inst getName]/[[$iterm getMTerm] getName] at [format %.3f $slew] ns, driven by $name, left"
        continue
      }
      puts "eco_corners: [$inst getName]/[[$iterm getMTerm] getName] at [format %.3f $slew] ns, [$cell getName] from $name to $master"
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  return $count
}

# A new cell (input A, output X) named name, placed on the spot of near, that
# takes the given loads off net: net drives A, and X drives the loads through
# a new net name_net. Both splices of the round below use it.
proc splice_cell {block master name net loads near} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Weak gates on failing paths whose output edge is slower than slew_limit get
# a buffer beside them that takes over the wire and every load
proc buffer_slow_outputs {block master prefix slew_limit} {
  report_worst_slack -max
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      dict set drivers [[$iterm getNet] getName] $iterm
    }
  }
  set index 0
  dict for {name iterm} $drivers {
    set net [$iterm getNet]
    set driver [$iterm getInst]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    splice_cell $block $master ${prefix}_$index $net $loads $driver
    puts "slow output: [$driver getName] ([[$driver getMaster] getName]) behind ${prefix}_$index, [llength $loads] loads"
    incr index
  }
  return $index
}

# The useful-skew step judges hold at D alone. A register behind one of its
# buffers whose scan input then has less than hold_room of hold gets a delay
# cell on that input, since the scan path has the whole shift period. Run r20
# put such registers back instead (23 of 73) and ended 0.16 ns worse.
proc delay_tight_scan_inputs {block prefix master hold_room} {
  report_worst_slack -min
  set delayed 0
  foreach buffer [$block getInsts] {
    if {![string match ${prefix}_* [$buffer getName]]} {
      continue
    }
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set register [$iterm getInst]
      set scan [$register findITerm SCD]
      if {$scan eq "NULL" || [$scan getNet] eq "NULL"} {
        continue
      }
      set held [find_timing_paths -path_delay min -to [get_pins [$register getName]/SCD]]
      if {[llength $held] == 0 || [get_property [lindex $held 0] slack] >= $hold_room} {
        continue
      }
      splice_cell $block $master ${prefix}_scan_$delayed [$scan getNet] [list $scan] $register
      incr delayed
    }
  }
  return $delayed
}

# Clock advance, the launch side of useful skew (round 2). A register that
# launches a failing path moves from its leaf net to the net ahead of the
# leaf buffer, which clocks it earlier by that buffer's delay, where its own
# D input keeps that advance plus room of setup, the paths that it launches
# keep it plus hold_room of hold, the upper net has room for a load and the
# earlier clock stays inside window.
proc advance_launch_clocks {block max_fanout room hold_room window} {
  report_worst_slack -max
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start ne "NULL" && [set clock [[$start getInst] findITerm CLK]] ne "NULL"} {
      lappend starts $clock
    }
  }
  set moved 0
  foreach clock [lsort -unique $starts] {
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set upper [$input getNet]
    if {[llength [$upper getITerms]] > $max_fanout} {
      continue
    }
    set register [$clock getInst]
    set name [$register getName]
    set advance [expr {[get_property [get_pins $name/CLK] arrival_max_rise] \
      - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
    if {[get_property [get_pins $name/CLK] arrival_max_rise] - $advance < [lindex $window 0]} {
      continue
    }
    set captured [find_timing_paths -path_delay max -to [get_pins $name/D]]
    if {[llength $captured] > 0 && [get_property [lindex $captured 0] slack] < $advance + $room} {
      continue
    }
    set launched [find_timing_paths -path_delay min -from [get_pins $name/CLK]]
    if {[llength $launched] > 0 && [get_property [lindex $launched 0] slack] < $advance + $hold_room} {
      continue
    }
    $clock connect $upper
    puts [format "clock advance: %s by %.3f ns onto %s" $name $advance [$upper getName]]
    incr moved
  }
  return $moved
}

# Register placement along the strip (last round). A register whose D path
# misses setup over a long wire, while the paths that it launches have
# slack to spare, moves toward the driver of its D input, onto a leaf clock
# net of its own gated tree that lies within clock_reach of that line, has
# room for a load and an arrival inside window. Of those leaves it takes
# the one where the worse of its two sides keeps the most slack, at
# wire_delay ns a um and buffer_delay for the buffer that then drives its
# loads, with launch_room left on the launch side. A full leaf serves
# through a new leaf buffer, a twin of its driver on the driver's input
# net. The round's edits are timed on the previous extraction, which does
# not see the moved wires, so the buffer is placed here and not left to the
# repair. Its scan enable is taken from a near register, because the old
# net's long wire drew antenna diodes past the fanout limit (r27).
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc leaf_clock_nets {block} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list [clock_root $net] $x $y [expr {[llength [$net getITerms]] - 1}] \
      [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
  }
  return $leaves
}

proc nearest_scan_enable {block register max_fanout} {
  lassign [$register getLocation] x y
  set best NULL
  set nearest 1e12
  foreach inst [$block getInsts] {
    if {$inst eq $register || [set enable [$inst findITerm SCE]] eq "NULL" || [set net [$enable getNet]] eq "NULL"
        || [llength [$net getITerms]] > $max_fanout} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set reach [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$reach < $nearest} {
      set nearest $reach
      set best $net
    }
  }
  return $best
}

proc move_capture_registers {block wire_delay buffer buffer_delay launch_room min_move clock_reach max_fanout window margin} {
  report_worst_slack -max
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_property $path slack] [sta::sta_to_db_pin [get_property $path endpoint]]]
  }
  set leaves [leaf_clock_nets $block]
  set moved 0
  foreach end $ends {
    lassign $end slack iterm
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set register [$iterm getInst]
    set name [$register getName]
    set clock [$register findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || $driver eq "NULL"} {
      continue
    }
    lassign [$register getLocation] x0 y0
    lassign [[$driver getInst] getLocation] x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set launched [find_timing_paths -path_delay max -from [get_pins $name/CLK]]
    if {[llength $launched] == 0 || $length < $min_move * 1000.0} {
      continue
    }
    set spare [expr {[get_property [lindex $launched 0] slack] - $buffer_delay}]

    # Leaves along the line to the driver
    set root [clock_root [$clock getNet]]
    set best ""
    set best_slack $slack
    dict for {net leaf} $leaves {
      lassign $leaf leaf_root lx ly loads arrival
      if {$leaf_root ne $root || $arrival < [lindex $window 0] || $arrival > [lindex $window 1]} {
        continue
      }
      set along [expr {max(0.0, min(1.0, (($lx - $x0) * ($x1 - $x0) + ($ly - $y0) * ($y1 - $y0)) / ($length * $length)))}]
      set off [expr {hypot($x0 + ($x1 - $x0) * $along - $lx, $y0 + ($y1 - $y0) * $along - $ly) / 1000.0}]
      set shift [expr {$along * $length / 1000.0}]
      set worse [expr {min($slack + $shift * $wire_delay, $spare - $shift * $wire_delay)}]
      if {$off > $clock_reach || $shift < $min_move || $spare - $shift * $wire_delay < $launch_room
          || $worse <= $best_slack} {
        continue
      }
      set upper ""
      if {$loads >= $max_fanout} {
        set leaf_driver [[[$block findNet $net] getFirstOutput] getInst]
        set upper [[$leaf_driver findITerm A] getNet]
        if {[llength [$upper getITerms]] > $max_fanout} {
          continue
        }
        set upper [list $upper [[$leaf_driver getMaster] getName]]
      }
      set best [list $net $lx $ly $shift $upper $arrival]
      set best_slack $worse
    }
    if {$best eq ""} {
      puts [format "register move: %s kept, no leaf of %s along its path" $name $root]
      continue
    }

    # Move, clock and output buffer
    lassign $best net x y shift upper arrival
    set old [[$clock getNet] getName]
    if {[dict exists $leaves $old]} {
      dict set leaves $old [lreplace [dict get $leaves $old] 3 3 [expr {[lindex [dict get $leaves $old] 3] - 1}]]
    }
    $register setLocation [expr {round($x)}] [expr {round($y)}]
    $register setPlacementStatus PLACED
    if {$upper eq ""} {
      $clock connect [$block findNet $net]
      dict set leaves $net [lreplace [dict get $leaves $net] 3 3 [expr {[lindex [dict get $leaves $net] 3] + 1}]]
    } else {
      buffer_clock_loads $block [lindex $upper 0] [lindex $upper 1] eco_corners_leaf_$moved [list $clock]
      set net eco_corners_leaf_${moved}_net
      dict set leaves $net [list $root $x $y 1 $arrival]
    }
    set output [[$register findITerm Q] getNet]
    set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    splice_cell $block $buffer eco_corners_move_$moved $output $loads $register

    # Scan keeps its order: the chain's wire from the old place gets a buffer
    # at its driver, and the enable comes from the nearest register's net
    set scan [$register findITerm SCD]
    if {[$scan getNet] ne "NULL" && [set scan_driver [[$scan getNet] getFirstOutput]] ne "NULL"} {
      splice_cell $block $buffer eco_corners_move_scan_$moved [$scan getNet] [list $scan] [$scan_driver getInst]
    }
    set enable [$register findITerm SCE]
    set near [nearest_scan_enable $block $register $max_fanout]
    if {$near ne "NULL"} {
      $enable connect $near
    }
    puts [format "register move: %s by %.0f um toward %s (slack %.3f, launch %.3f ns, expected %.3f), clock %s to %s, %d loads behind %s" \
      $name $shift [[$driver getInst] getName] $slack [expr {$spare + $buffer_delay}] $best_slack $old $net [llength $loads] $buffer]
    incr moved
  }
  return $moved
}

# ============================================================================
# Repair
# ============================================================================
# Names of round 1 stay as they were before later rounds existed
set tag [expr {$round == 1 ? "eco_corners" : "eco_corners$round"}]
report_worst_slack -max

# From round 2 on, a round whose database meets setup and hold on this
# corner extraction, without a slew or capacitance miss, makes no edits and
# keeps its database: in r32 the fourth round started at -0.036 ns and ended
# at -0.063 ns, since its edits are timed on estimates until the next
# extraction.
if {$round > 1 && [slack_ns slow max] >= 0.0 && [slack_ns fast min] >= 0.0 && [slack_ns slow min] >= 0.0
    && [dict get $electrical slew] == 0 && [dict get $electrical capacitance] == 0} {
  puts "eco_corners: round $round starts with no miss, database kept"
  write_db $build_dir/$stage_out.odb
  extract_routed $build_dir/$stage_out.spef
  report_stage $stage_out
  exit
}

# Round 1 trims the clock once more on this extraction, which is the first
# to see the wires of the ECO stage's clock edits (clock_sizes.tcl), and
# useful skew then keeps within the range that the trim leaves
proc trim_clock_on_extraction {} {
  size_clock_drivers clk_core 4
  trim_sram_taps 4
}
set window [clock_window clk_core $skew_bar]
# From round 2 on, the setup repair does not rebuffer: on the new tree (run
# r27) round 2 stopped in repair_timing with RSZ-0074 ("failed to build tree
# from global routes ... found route to 1 pins, expected 2") on a solver net,
# after RSZ-0075 on the nets it had tried to rebuffer. Sizing, pin swaps,
# cloning and the round's own splices remain.
set setup_flags [expr {$round == 1 ? {} : {-skip_buffering}}]
eco_round $block $stage_out $corners_setup_margin {
  if {$round == 1} {
    trim_clock_on_extraction
    set window [clock_window clk_core $skew_bar]
    buffer_slow_clock_sinks $block $clock_sink_slew $clock_sink_buffer
    puts "eco_corners: [strengthen_macro_input_drivers $block $macro_input_slew $macro_input_buffer] macro input drivers made $macro_input_buffer"
  } else {
    puts "eco_corners: [advance_launch_clocks $block $max_fanout $skew_room $advance_hold_room $window] launch registers moved one tree level up"
  }
  puts "eco_corners: [buffer_slow_outputs $block $slow_output_buffer ${tag}_drive $slow_output_slew] weak drivers of long wires buffered"
  puts "eco_corners: [delay_capture_clocks $block $skew_buffer ${tag}_skew $skew_step $skew_room $skew_hold_room $window] registers behind a clock delay buffer"
  puts "eco_corners: [delay_tight_scan_inputs $block ${tag}_skew sg13g2_dlygate4sd3_1 $skew_hold_room] scan inputs behind a delay cell"
  if {$round == $eco_corner_rounds} {
    puts "eco_corners: [move_capture_registers $block $move_wire_delay $move_buffer $move_buffer_delay $move_launch_room $move_min $move_clock_reach $max_fanout $window $corners_setup_margin] registers moved along their paths"
  }
} $setup_flags

# ============================================================================
# Reports
# ============================================================================
# The report's parasitics are the nominal extraction's (slow cells, nominal
# wires), which read setup 0.17 ns better than the slow corner's extraction
# (run r21). The stage's last step reports on the corners' extraction.
write_db $build_dir/$stage_out.odb
extract_routed $build_dir/$stage_out.spef
report_stage $stage_out
