# ============================================================================
# finish.tcl : final database, DEF and netlist
# ============================================================================
source flow/settings.tcl
source flow/backend.tcl
open_routed_stage $build_dir/eco_limits.odb
set block [ord::get_db_block]

global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

extract_routed $build_dir/final.spef
report_stage final
report_clock_skew -digits 3 >> $build_dir/reports/final.txt
report_sram_clocks $build_dir/reports/final_sram_clocks.txt
