# ============================================================================
# views.tcl : LEF and Liberty hand-off views of ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl

# Each corner runs in a session of its own. With several corners loaded, a
# timing model can take the slow clock-to-output at the fast corner and
# hide hold misses at the board.
set view_corner $::env(VIEW_CORNER)
set stage       views
set folder      [stage_dir $stage]
set final       [stage_dir final]
if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
  source $::env(VIEW_SETTINGS)
}

# ---------------------------------------------------------------- corner
#          core cells          pads                 SRAMs               RC scale
set corner_table {
  slow     slow_1p08V_125C     slow_1p08V_3p0V_125C slow_1p08V_125C     1.12
  typ      typ_1p20V_25C       typ_1p2V_3p3V_25C    typ_1p20V_25C       1.00
  fast     fast_1p32V_m40C     fast_1p32V_3p6V_m40C fast_1p32V_m55C     0.88
}
set found 0
foreach {name core_corner pad_corner sram_corner rc_scale} $corner_table {
  if {$name eq $view_corner} {
    set found 1
    break
  }
}
if {!$found} {
  error "no corner $view_corner; the corners are slow, typ and fast"
}

set_thread_count $thread_count
read_liberty $platform_dir/lib/sg13g2_stdcell_$core_corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_corner.lib
foreach master $sram_masters {
  read_liberty [string map [list $::corner $sram_corner] [sram_view $master lib]]
}
read_db $final/final.odb

# Only this corner's libraries may be loaded.
set libraries [lsort [lmap library [get_libs *] {get_name $library}]]
set expected [lsort [concat sg13g2_stdcell_$core_corner sg13g2_io_$pad_corner \
  [lmap master $sram_masters {set master ${master}_$sram_corner}]]]
puts "libraries: $libraries"
if {$libraries ne $expected} {
  error "libraries loaded: $libraries, expected: $expected"
}

# ---------------------------------------------------------------- parasitics
# The timer sees the extracted wires only once their SPEF is read back.
write_scaled_rules $extraction_rules $rc_scale $folder/rc_$view_corner.rules
extract_parasitics -ext_model_file $folder/rc_$view_corner.rules
write_spef $folder/ternion_$view_corner.spef
read_spef $folder/ternion_$view_corner.spef
report_parasitic_annotation

# ---------------------------------------------------------------- timing model
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ternion_$view_corner -cell_name $design_top $folder/ternion_$view_corner.lib

# ---------------------------------------------------------------- abstract
# The pads and the bond pads are part of the chip, so the abstract is the
# whole die with its bond pads as pins.
if {$view_corner eq "slow"} {
  write_abstract_lef $folder/ternion.lef
}
