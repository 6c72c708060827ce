# ============================================================================
# eco_limits.tcl : SRAM input slews and antennas after the ECO rounds
# ============================================================================
# The per-corner rounds time their own edits on estimates, and the corners'
# extraction of their last database can still show an SRAM input over the
# macro's slew limit. In run r35 sign-off read u_profile/u_macro/A_ADDR[2]
# at 0.6104 ns against the SRAM's 0.5952 ns at the slow corner (the flow's
# extraction 0.61 ns): the pin is driven over a long wire by an a22oi_1,
# which the rounds' macro-input step leaves, since it only sizes buffers.
# This stage reads the eco_corners database with the SPEFs of both corners,
# and each SRAM input slower than slew_bar gets a buf_8 beside its driver,
# which then drives the wire and every load of the net. The SRAM pins, and
# the gates that the SRAMs drive, then get the diodes that the ECO rounds'
# new cells and nets lack, and last every net within the antenna margin of
# a cumulative limit gets a diode.
source flow/settings.tcl
source flow/backend.tcl
source flow/eco_nets.tcl
source flow/macro_diodes.tcl
open_routed_stage $build_dir/eco_corners.odb
set block [ord::get_db_block]
read_spef -corner slow $build_dir/eco_corners_slow.spef
read_spef -corner fast $build_dir/eco_corners_fast.spef
report_stage eco_limits_before

# The SRAM inputs' limit of 0.5952 ns at the slow corner, less 0.05 ns of
# room for the difference between this extraction and sign-off's (r15 read
# 0.0033 ns of difference at an SRAM input)
set slew_bar      0.545
set slew_buffer   sg13g2_buf_8

report_worst_slack -max
set slow {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $slew_bar && [[$iterm getNet] getFirstOutput] ne "NULL"} {
      lappend slow [list $iterm $name $slew]
    }
  }
}

if {[llength $slow] == 0} {
  puts "eco_limits: no SRAM input slower than $slew_bar ns"
}
set diode_points [llength [macro_diode_points $block]]
if {[llength $slow] == 0 && $diode_points == 0} {
  puts "eco_limits: every SRAM pin has its diodes"
} else {
  set before [net_snapshot $block]
  remove_fillers
  global_route -start_incremental
  set index 0
  set done {}
  foreach entry $slow {
    lassign $entry iterm name slew
    set net [$iterm getNet]
    if {[$net getName] in $done} {
      continue
    }
    lappend done [$net getName]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $slew_buffer -net [get_nets -of_objects [get_pins $name]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_limits_$index -net_name eco_limits_${index}_net
    puts [format "eco_limits: %s at %.3f ns, driven by %s (%s), behind eco_limits_%d" \
      $name $slew [$driver getName] [[$driver getMaster] getName] $index]
    incr index
  }
  detailed_placement
  add_macro_diodes $block eco_diode $build_dir/reports/macro_diodes_eco.txt
  check_placement -verbose
  destroy_touched_wires $block $before eco_limits
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco_limits.rpt
  filler_placement $fill_cells
  detailed_route_with_antennas eco_limits
}

# ============================================================================
# Antenna margin
# ============================================================================
# repair_antennas applies its ratio margin to the partial ratios only, and
# the kit's deck reads a little more than the router on some nets (200.4
# against 199.48 on a flop's D input). The cumulative limits are therefore
# lowered by antenna_ratio_margin for the repair in this session alone and
# put back before the database is written.
proc diode_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

set cumulative_limits {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule] && [[$layer getDefaultAntennaRule] getCAR] > 0} {
    set rule [$layer getDefaultAntennaRule]
    lappend cumulative_limits $rule [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * (1.0 - $antenna_ratio_margin / 100.0)}]
  }
}

for {set round 0} {$round < $antenna_rounds} {incr round} {
  set diodes [diode_count $block]
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  set added [expr {[diode_count $block] - $diodes}]
  puts "eco_limits: antenna margin round $round, $added diodes"
  if {$added == 0} {
    break
  }
  detailed_route -output_drc $build_dir/reports/eco_limits_margin_drc.rpt -droute_end_iter $droute_iterations -verbose 1
}
check_antennas -report_file $build_dir/reports/eco_limits_antennas_margin.txt

foreach {rule limit} $cumulative_limits {
  $rule setCAR $limit
}
check_antennas -report_file $build_dir/reports/eco_limits_antennas.txt
global_connect

# ============================================================================
# Reports
# ============================================================================
write_db $build_dir/eco_limits.odb
extract_routed $build_dir/eco_limits.spef
report_stage eco_limits
