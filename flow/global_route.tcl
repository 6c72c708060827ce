# ============================================================================
# global_route.tcl : global routing, repair and antenna diodes
# ============================================================================
source flow/settings.tcl
source flow/backend.tcl
open_routed_stage $build_dir/cts.odb
set block [ord::get_db_block]

# ============================================================================
# Antenna diodes at the SRAMs
# ============================================================================
source flow/macro_diodes.tcl
add_macro_diodes $block macro_diode $build_dir/reports/macro_diodes_grt.txt
check_placement -verbose

# ============================================================================
# Global routing
# ============================================================================
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
write_db $build_dir/grt_first.odb
estimate_parasitics -global_routing
report_stage grt_first

# ============================================================================
# Repair on routed parasitics
# ============================================================================
repair_design_all_modes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_setup_without_chains $grt_setup_margin $grt_setup_passes -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt

# ============================================================================
# Clock balance on routed clock wires
# ============================================================================
# The tree stage balances its leaf nets on estimated wires, which routing
# moved apart again by up to 0.2 ns at the slow corner in a trial. The same
# rounds run once more on the global routes.
# It runs after the repairs, since the resizer refuses parasitics estimated
# inside an incremental route (EST-0104).
source flow/clock_balance.tcl
estimate_parasitics -global_routing
global_route -start_incremental
set report [open $build_dir/reports/leaf_balance_grt.txt w]
balance_leaves [routed_leaves] -global_routing $report grt
close $report
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_clock.rpt

# ============================================================================
# Antennas
# ============================================================================
repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build_dir/reports/grt_antennas.txt

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_stage grt
write_guides $build_dir/route.guide
write_db $build_dir/grt.odb
