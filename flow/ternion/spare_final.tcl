# ============================================================================
# spare_final.tcl : final views of the metal-only ECO
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/patch.tcl
source flow/lib/spare.tcl

set stage final
start_figures
set_thread_count $thread_count
set folder [stage_dir $stage]
file delete $folder/drc.rpt

read_corner_libs
read_kit_lefs
read_def $::env(SPARE_DEF)

# ---------------------------------------------------------------- layout and netlists
# As in the final stage, the database and the DEF come before extraction.
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
save_stage $stage
write_verilog -remove_cells [concat $bond_master $pad_corner_master $pad_filler_masters $supply_masters \
  $filler_masters $antenna_cell] $folder/$stage.v
write_verilog $folder/${stage}_physical.v
write_sdc $folder/$stage.sdc

# ---------------------------------------------------------------- checks
set open_pins [count_open_supply_pins]
figure open_supply_pins $open_pins
timed check_drc {
  drt::check_drc -output_file $folder/drc.rpt
}
set violations [count_violations $folder/drc.rpt]
figure drc_violations $violations
set antenna_nets [check_antennas -report_file $folder/antenna.rpt]
figure antenna_nets $antenna_nets

# ---------------------------------------------------------------- timing on extracted wires
foreach {name path} [write_corner_spefs $folder] {
  read_corner_spef $name $path
}
report_mode_slacks ""
set slacks {}
foreach mode [concat func $::test_modes] {
  lappend slacks [mode_slack $mode max] [mode_slack $mode min]
}
set worst_slack [tcl::mathfunc::min {*}$slacks]
source $::env(SPARE_PLAN)
set used [lmap cell $spare_cells {lindex $cell 0}]
figure spare_path_setup_ns [slack_through_cells $used max]
figure spare_path_hold_ns  [slack_through_cells $used min]
report_worst_paths $report_path_count $folder/worst_paths.rpt
report_macro_reads $macro_table $folder/macro_reads.rpt
figure electrical_violations [electrical_violations $folder/electrical.rpt]

set cells 0
set fillers 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    incr fillers
  } elseif {[is_core_cell $inst]} {
    incr cells
  }
}
figure cell_count   $cells
figure filler_count $fillers
finish_stage

# A change that costs setup or hold fails here. No cell may be added, so
# such a change can be mended only with more spares.
if {$open_pins + $violations + $antenna_nets > 0 || $worst_slack < 0} {
  error "$open_pins open supply pins, $violations routing violations, $antenna_nets antenna nets,\
    worst slack [format %.3f $worst_slack] ns"
}
