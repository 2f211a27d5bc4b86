# ============================================================================
# setup.tcl : ternion settings for every layout stage
# ============================================================================

# Plain settings only, so that the floorplan check can read this file too.

# ---------------------------------------------------------------- design
set design_top    ternion
set build_dir     [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/ternion"}]
set netlist_file  [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/ternion/synth/synth.v"}]
set sdc_file      [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/ternion_func.sdc"}]
set test_sdcs     [expr {[info exists ::env(LAYOUT_TEST_SDCS)] ? $::env(LAYOUT_TEST_SDCS) : "constraints/ternion_shift.sdc constraints/ternion_bist.sdc"}]
set pad_map_file  [expr {[info exists ::env(PAD_MAP)] ? $::env(PAD_MAP) : "flow/pad_map.tsv"}]
set thread_count  8

# ---------------------------------------------------------------- kit
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner        slow_1p08V_125C
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set pad_lef       $platform_dir/lef/sg13g2_io.lef
set bond_lef      $platform_dir/lef/bondpad_70x70.lef
set cell_lib      $platform_dir/lib/sg13g2_stdcell_$corner.lib
set pad_lib       $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set fast_corner   fast_1p32V_m40C
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib
set fast_pad_lib  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set fast_sram     fast_1p32V_m55C
set site_name     CoreSite
set dont_use      {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# ---------------------------------------------------------------- floorplan
set target_utilization  0.53
set placed_utilization  0.68
set region_density_max  0.80
set pad_depth           180.0
set corner_size         180.0
set bond_size           70.0
set seal_offset         70.0
set pad_gap_min         5.0
set pad_max_per_edge    15
set ring_zone           60.0
set macro_halo          10.0
# Side edges of macros without pins stand this far apart, because the
# macros' wells run to their edges and the rules want 3.2 um of p-well
# between n-buried-layer regions (NBL.c).
set macro_gap           5.0
set west_strip_min      16.0
set pin_channel         100.0
set clock_column_min    30.0
set clock_column_density 50

# Figures of the floorplan table in the ternion-dcds specification,
# section 8.3, drawn for a 1,370 um core. The floorplan scales them with
# the real core and takes all else from the macro sizes.
set plan_core_side      1370.0
set plan_west_strip     80.0
set plan_lane_band      841.0

# Orientations turn each SRAM's pin edge (south in R0) to its logic.
# role    instance     master                            orientation
set macro_table {
  coef_a  *u_coef_a*   RM_IHPSG13_1P_64x64_c2_bm_bist    R0
  coef_b  *u_coef_b*   RM_IHPSG13_1P_64x64_c2_bm_bist    MX
  tmpl_a  *u_tmpl_a*   RM_IHPSG13_1P_512x16_c2_bm_bist   MX
  tmpl_b  *u_tmpl_b*   RM_IHPSG13_1P_512x16_c2_bm_bist   MX
  wgt_a   *u_wgt_a*    RM_IHPSG13_1P_512x32_c2_bm_bist   R0
  wgt_b   *u_wgt_b*    RM_IHPSG13_1P_512x32_c2_bm_bist   MX
}
set sram_masters [lsort -unique [lmap {role pattern master orientation} $macro_table {set master}]]

# ---------------------------------------------------------------- pads
set pad_filler_masters {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set pad_corner_master  sg13g2_Corner
set bond_master        bondpad_70x70
set supply_masters     {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}

# ---------------------------------------------------------------- routing
set signal_layers      Metal1-Metal5
set grid_layers        {TopMetal1 TopMetal2}
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x      0.48
set track_pitch_y      0.42

# ---------------------------------------------------------------- power grid
set ring_width         10.0
set ring_spacing       6.0
set ring_core_offset   5.0
set rail_width         0.44
set strap_width_tm1    5.0
set strap_width_tm2    5.0
set strap_pitch        75.6
set macro_strap_width  2.0
set macro_strap_pitch  20.0
set tm2_wide           5.0
set tm2_spacing        5.0
set tm2_parallel       50.0

# ---------------------------------------------------------------- scan
set scan_chain_count   8
set scan_balance       0.05
set scan_column_width  40.0
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_in_port       adc_data
set scan_out_port      out_data
set scan_enable_port   scan_en

# ---------------------------------------------------------------- spares
# Clusters of spare cells on a grid of spare_columns by spare_rows over the
# core, for changes of the metal and via masks alone. The mix follows the
# cells that the netlist uses most.
# kind    master               count
set spare_mix {
  gate    sg13g2_slgcp_1       1
  flop    sg13g2_sdfrbpq_1     2
  inv     sg13g2_inv_1         2
  nand2   sg13g2_nand2_1       2
  nor2    sg13g2_nor2_1        2
  a21oi   sg13g2_a21oi_1       1
  o21ai   sg13g2_o21ai_1       1
  a22oi   sg13g2_a22oi_1       1
  xor2    sg13g2_xor2_1        1
  xnor2   sg13g2_xnor2_1       1
  mux2    sg13g2_mux2_1        1
  buf     sg13g2_buf_2         1
  delay   sg13g2_dlygate4sd1_1 4
}
set spare_pattern         spare_c*
set spare_row_count       4
set spare_columns         6
set spare_rows            6
set spare_row_width       30.0
set spare_halo            15.0
set spare_tie_master      sg13g2_tielo
set spare_tie_fanout      8
set spare_reset_register  {u_core.u_bist_ctrl.done*}

# ---------------------------------------------------------------- placement
set place_density      0.60
set timing_derate      0.05
set report_path_count  20

# ---------------------------------------------------------------- clock tree
set clock_port         clk
set clock_root_cell    sg13g2_buf_16
set clock_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_cell    sg13g2_buf_8
set clock_fanout       8
set clock_max_skew     0.15
# Output slew above which a buffer of the ungated tree is sized up.
set clock_tree_slew    0.15
# Balancing of the gated branches: passes of the clock stage, and where in
# each clock's spread of arrivals the target lies, at the clock stage and
# on the global routes.
set clock_balance_clocks   {clk}
set clock_balance_passes   2
set clock_balance_quantile 0.5
set clock_global_quantile  0.8
set clock_gate_master  sg13g2_slgcp_1
set clock_column_inset 15.0
# Scheduled leads of the tree builder. The leads of the SRAMs' clock pins
# over their capture registers must stay inside macro_lead_window on the
# extracted wires.
set macro_clock_lead   0.5
set macro_lead_window  {0.4 0.7}
set macro_lead_guard   0.02
set retap_radius       150.0
set status_ports       {irq bist_done bist_fail}
set status_clock_lead  1.1
set bus_ports          {adc_data* adc_frame adc_pixel spi_mosi spi_cs_n}
set forward_register   *out_clk_q*
set forward_port       out_clk
set forward_byte_port  {out_data[0]}
set port_skew_limit    0.3
# Cells tried ahead of adc_clk's rising-edge branches, from about 0.1 to
# 0.35 ns at the slow corner.
set hold_back_cells    {sg13g2_buf_8 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set setup_margin       0.1

# Hold into the SRAMs needs 0.1 ns in hand, more than the routed wires take.
set hold_margin        0.1
# The ECO stage repairs hold again where the extracted wires leave less
# than the chip's own 0.08 ns.
set routed_hold_target 0.08

# ---------------------------------------------------------------- route
# Metal3 keeps some room for the detailed router, whose run is short here
# (8 s). The east end of u_coef_a is the tightest place: at 0.5 one edge
# there overflowed by a track, and with the spare clusters two edges did so
# at 0.4.
set layer_adjustments  {Metal1 0.8 Metal2 0.0 Metal3 0.3 Metal4 0.0 Metal5 0.15}
set antenna_cell       sg13g2_antennanp
set slew_margin        10
set cap_margin         10
set antenna_margin     10
set filler_masters     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules   $platform_dir/rcx_patterns.rules
set rc_scales          {slow 1.12 fast 0.88}

# ---------------------------------------------------------------- metal-only ECO
# The wires of a spare change stay below Metal4, so that Via3 and every
# layer above it keep the base's masks.
set spare_route_layers Metal1-Metal3
set spare_route_rounds 3
