# ============================================================================
# final.tcl : hand-off views of the routed ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

set stage final
start_figures
set_thread_count $thread_count
open_stage eco
set folder [stage_dir $stage]

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- layout and netlists
# The database and the DEF are written before extraction, which drops the
# router's patches. The plain netlist leaves out every cell without logic,
# the pad ring's fillers, corners, supplies and bond pads, the core fillers
# and the antenna diodes. The physical one holds them all.
save_stage $stage
write_verilog -remove_cells [concat $bond_master $pad_corner_master $pad_filler_masters $supply_masters \
  $filler_masters $antenna_cell] $folder/$stage.v
write_verilog $folder/${stage}_physical.v
write_sdc $folder/$stage.sdc
write_spare_list $folder/spares.tsv

# ---------------------------------------------------------------- parasitics
foreach {name path} [write_corner_spefs $folder] {
  figure spef_$name [file tail $path]
}

# ---------------------------------------------------------------- counts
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
