# ============================================================================
# time_liberty_revision.tcl : routed chip's slack with one core-cell Liberty
# ============================================================================

set corner    $::env(TIMING_CORNER)
set cell_lib  $::env(CELL_LIBERTY)
set final_dir $::env(TIMING_DIR)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------- corner
if {$corner eq "slow"} {
  set cell_corner slow_1p08V_125C
  set pad_lib     $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set sram_corner slow_1p08V_125C
  set side        max
} elseif {$corner eq "fast"} {
  set cell_corner fast_1p32V_m40C
  set pad_lib     $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  set sram_corner fast_1p32V_m55C
  set side        min
} else {
  error "TIMING_CORNER must be slow or fast, not $corner"
}
if {[file tail $cell_lib] ne "sg13g2_stdcell_$cell_corner.lib"} {
  error "$cell_lib is not the core-cell Liberty of corner $corner"
}

# ---------------------------------------------------------------- libraries
read_liberty $cell_lib
read_liberty $pad_lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# ---------------------------------------------------------------- design
# View def is the whole layout, as the SPEF has it. View netlist leaves out
# the antenna diodes and the bond pads with their nets, so that their
# parasitics in the SPEF find no net.
set view [expr {[info exists ::env(TIMING_VIEW)] ? $::env(TIMING_VIEW) : "def"}]
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/bondpad_70x70.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  set lef $platform_lef/$master.lef
  read_lef [expr {[file exists $lef] ? $lef : "$kit/sg13g2_sram/lef/$master.lef"}]
}
if {$view eq "def"} {
  read_def $final_dir/final.def
} elseif {$view eq "netlist"} {
  read_verilog $final_dir/final.v
  link_design ternion
} else {
  error "TIMING_VIEW must be def or netlist, not $view"
}
read_sdc constraints/ternion_func.sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/final.$corner.spef

# ---------------------------------------------------------------- report
puts "core cells: $cell_lib"
puts "view:       $view"
report_parasitic_annotation

# The five worst endpoints lie within the five worst of their own path
# groups, so five per group is enough.
set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < 5} {
  error "only [llength $paths] constrained paths found"
}
puts [format "worst %s slack %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack]]
puts [format "%9s  %s" slack "startpoint -> endpoint"]
foreach path [lrange $paths 0 4] {
  puts [format "%9.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 3
