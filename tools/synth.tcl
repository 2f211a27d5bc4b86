# ============================================================================
# synth.tcl : chip synthesis at the slow corner
# ============================================================================

# Called as: gatesyn tools/synth.tcl OUT_DIR THREADS RTL_FILES..
lassign $argv out_dir threads
set rtl_files [lrange $argv 2 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The core library comes first, since it sets the units, and the macros last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on a wire load model
# that more than doubles the wire capacitance of a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells that logic may not take
# ----------------------------------------------------------------------------
# Pads and clock cells are placed by the RTL only. Scan flops come from the
# flop swap after the floorplan, delay cells from hold repair, and latches,
# three-state drivers, keepers, fill and diodes have no use in the logic.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill*
    sg13g2_decap*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or duplicate ones
# stay, so that sign-off can pair every register of the RTL with a flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top ternion -ignore_assertions {*}$rtl_files
read_sdc constraints/ternion_func.sdc

# The synthesizer takes a generated clock as ideal at its own pin, so out_clk
# would arrive without the delay of out_clk_q and its output pad (about 5 ns
# at the slow corner into 10 pF). That delay is given here for synthesis
# only, since the timers of the layout and of sign-off trace it.
set_clock_latency -source 5.0 [get_clocks out_clk]

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/synth.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cell_usage.txt
report_estimate               > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_check_types -violators > $out_dir/design_rules.txt
