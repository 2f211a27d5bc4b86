# ============================================================================
# spare_final.tcl : final views of the metal-only ECO
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/patch.tcl
source flow/lib/spare_eco.tcl

set stage final
start_figures
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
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
source $::env(SPARE_PLAN)
write_spares_after $folder/spares.tsv [lmap dead $spare_dead {lindex $dead 0}]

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
set used [lmap cell $spare_cells {lindex $cell 0}]
set spare_setup [slack_through_cells $used max]
set spare_hold  [slack_through_cells $used min]
figure spare_path_setup_ns $spare_setup
figure spare_path_hold_ns  $spare_hold

# The base's own worst slack, from the spare stage, bounds the change where
# it is below zero, since this session times the forwarded clock out_clk
# as the base's final stage does, a little below the sign-off's figure.
set base_slacks {}
set handle [open [stage_dir spare]/figures.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^base_(test_)?(hold_)?wns_ns\s+(\S+)} $line -> test hold value]} {
    lappend base_slacks $value
  }
}
close $handle
set bound [tcl::mathfunc::min 0.0 {*}$base_slacks]
figure slack_bound_ns [format %.3f $bound]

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
set spare_slacks [lmap value [list $spare_setup $spare_hold] {expr {[string is double -strict $value] ? $value : 0.0}}]
if {$open_pins + $violations + $antenna_nets > 0 || $worst_slack < $bound - 0.001
    || [tcl::mathfunc::min {*}$spare_slacks] < 0} {
  error "$open_pins open supply pins, $violations routing violations, $antenna_nets antenna nets,\
    worst slack [format %.3f $worst_slack] ns against [format %.3f $bound] ns, through the spares\
    $spare_setup and $spare_hold ns"
}
