# ============================================================================
# settings.tcl : physical flow settings by stage
# ============================================================================

# ============================================================================
# Design and views
# ============================================================================
set design        dmi
# BUILD_DIR runs the flow in another folder
set build_dir     build/flow
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set map_master    RM_IHPSG13_1P_256x48_c2_bm_bist
set word_master   RM_IHPSG13_1P_256x32_c2_bm_bist

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs    [list $sram_dir/lef/$map_master.lef $sram_dir/lef/$word_master.lef]

set corners       {slow fast}
set libs(slow)    [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $sram_dir/lib/${map_master}_slow_1p08V_125C.lib \
                        $sram_dir/lib/${word_master}_slow_1p08V_125C.lib]
set libs(fast)    [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $sram_dir/lib/${map_master}_fast_1p32V_m55C.lib \
                        $sram_dir/lib/${word_master}_fast_1p32V_m55C.lib]

set func_sdc      constraints/func.sdc

# Every stage opens the previous database with both corners and the
# functional constraints.
proc open_stage {database} {
  global tech_lef cell_lef macro_lefs corners libs func_sdc platform_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  if {[file extension $database] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    read_verilog $database
    link_design dmi
  } else {
    read_db $database
  }
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
}

# ============================================================================
# Floorplan
# ============================================================================
# The outline follows from the synthesised cell area at the starting
# utilisation. A non-zero core_width and core_height freeze it. They hold the
# outline of the RTL freeze (run r11): 1,302,697 um2 of cells and
# 665,776 um2 of macros at 52%.
set core_utilization  0.52
set core_aspect       5.0
set core_width        4335.36
set core_height       873.18
set site_width        0.48
set row_height        3.78
set die_margin_x      4.80
set die_margin_y      3.78

# Macro rows, west to east, with the stream windows between the second and
# third macro of each row
set north_row         {u_map_0_0 u_map_0_1 u_profile u_map_0_2 u_map_0_3}
set south_row         {u_map_1_0 u_map_1_1 u_queue u_map_1_2 u_map_1_3}
set window_after      1
set macro_gap         9.60
set pin_keepout       11.34

# Pins
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set north_pins  {s_axis_tdata[*] s_axis_tvalid s_axis_tready s_axis_tlast clk_acq rst_acq_n
                 scan_en scan_mode scan_in[*]}
set south_pins  {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*]
                 status_cfg_error status_solve_limit scan_out[*] clk_core rst_core_n}

# Routing
set signal_layers     Metal2-Metal5
set clock_layers      Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# ============================================================================
# Power grid
# ============================================================================
# TopMetal2 trunks east-west, three a rail, each two straps under 30 um with
# a gap and a bar at each end under the tap; TopMetal1 straps north-south;
# Metal5 straps over the macro rows down to their Metal4 supply pins.
set trunk_share       0.20
set trunks_per_rail   3
set trunk_strap_gap   5.00
set trunk_bar_length  10.00
set tm1_width         4.00
set tm1_pitch         60.00
set m5_width          3.00
set m5_pitch          20.00
set rail_width        0.44

# ============================================================================
# Scan
# ============================================================================
set scan_chains       8
set scan_acq_chains   1

# ============================================================================
# Placement
# ============================================================================
set place_density     0.62
set timing_driven     1
set max_fanout        8

# Three passes of setup repair at placement. The remaining misses are read
# from the paths and mended in the RTL, not by longer repair.
set setup_repair_passes 3

# ============================================================================
# Stages after placement
# ============================================================================
# BACKEND_DIR moves the clock tree, routing, ECO and finishing stages to
# another build folder, which holds a copy of placed.odb.
if {[info exists ::env(BACKEND_DIR)]} {
  set build_dir $::env(BACKEND_DIR)
}
set dont_use_cells    {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set hold_margin       0.03
# Hold buffers keep this much setup slack, since the estimates before
# routing read setup up to about 0.6 ns better than global routing does
set hold_setup_margin 0.4
# Repair margins in percent, for sign-off's extraction (run r14)
set repair_slew_margin 15
set repair_cap_margin  15

# ============================================================================
# Clock tree
# ============================================================================
# Liberty's fanout limit of 8 binds the clock nets too, so no cluster takes
# more than eight sinks.
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
set cts_cluster_size      8
set cts_cluster_diameter  60
# A buffer every 150 um added a level to the larger regions' trees; one every
# 300 um keeps slews under 0.1 ns on the leaf wires
set cts_buffer_distance   300
set cts_setup_margin      0.0
set cts_setup_passes      3

# SRAM clock taps
set sram_clock_advance    0.5
set sram_tap_buffer       sg13g2_buf_8
set sram_tap_buffer_delay 0.15
set sram_tap_offset       15.0

# ============================================================================
# Routing
# ============================================================================
set grt_setup_margin      0.0
set grt_setup_passes      3
set antenna_iterations    5
set antenna_ratio_margin  10
set antenna_rounds        3
set droute_iterations     64
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules             $platform_dir/IHP_rcx_patterns.rules

# ============================================================================
# ECO
# ============================================================================
set eco_setup_margin      0.0
set eco_setup_passes      2

# ============================================================================
# Views
# ============================================================================
# The extraction rules hold one nominal model. Sign-off scales its
# capacitance, coupling and to ground, by 1.12 at the slow corner and 0.88 at
# the fast one and keeps its resistance nominal; the corners' extraction of
# the flow (ECO rounds, views, clock reports) scales alike.
set libs(typ)     [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $sram_dir/lib/${map_master}_typ_1p20V_25C.lib \
                        $sram_dir/lib/${word_master}_typ_1p20V_25C.lib]
set cap_factor(slow)      1.12
set cap_factor(typ)       1.00
set cap_factor(fast)      0.88
