# ============================================================================
# eco.tcl : incremental repair of the routed block
# ============================================================================
source flow/settings.tcl
source flow/backend.tcl
source flow/eco_nets.tcl
source flow/clock_balance.tcl
source flow/clock_sizes.tcl
open_routed_stage $build_dir/routed.odb
set block [ord::get_db_block]

# The route stage's parasitics, since extraction in this session would
# rewrite the router's patches that detailed routing reads again
read_spef $build_dir/routed.spef

# Registers within this much of the latest clock arrival are the late tail
# whose pads come out
set late_pad_tail 0.06
set electrical [report_stage eco_before]

# ============================================================================
# Repair
# ============================================================================
# The clock's leaf trees are sized toward their median arrival on the
# extracted wires first, then the SRAM taps toward their advance, and late
# pads come out (specification section 13.3). The round runs whether or
# not timing misses, since the clock report judges the tree on these wires.
eco_round $block eco $eco_setup_margin {
  size_clock_drivers clk_core 4
  trim_sram_taps 4
  remove_late_pads clk_core $late_pad_tail $max_fanout
}

# ============================================================================
# Reports
# ============================================================================
write_db $build_dir/eco.odb
extract_routed $build_dir/eco.spef
report_stage eco
