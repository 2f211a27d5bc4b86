# ============================================================================
# floorplan_bad_orientation.tcl : macro settings with u_coef_a turned away
# ============================================================================

# u_coef_a in MX puts its pins on its north edge, facing the control logic
# instead of the lane band. The floorplan check must refuse it.

# role    instance     master                            orientation
set macro_table {
  coef_a  *u_coef_a*   RM_IHPSG13_1P_64x64_c2_bm_bist    MX
  coef_b  *u_coef_b*   RM_IHPSG13_1P_64x64_c2_bm_bist    MX
  tmpl_a  *u_tmpl_a*   RM_IHPSG13_1P_512x16_c2_bm_bist   MX
  tmpl_b  *u_tmpl_b*   RM_IHPSG13_1P_512x16_c2_bm_bist   MX
  wgt_a   *u_wgt_a*    RM_IHPSG13_1P_512x32_c2_bm_bist   R0
  wgt_b   *u_wgt_b*    RM_IHPSG13_1P_512x32_c2_bm_bist   MX
}
