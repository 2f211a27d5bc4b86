# ============================================================================
# scan.tcl : scan flop swap of ternion
# ============================================================================

# The chains are stitched after global placement (place.tcl). The swap runs
# before the power grid is built.

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/pads.tcl
source flow/lib/scan.tcl

set stage scan
start_figures
set_thread_count $thread_count
open_stage floorplan

# ---------------------------------------------------------------- swap
set enable_net [input_pad_net $scan_enable_port]
set swapped [swap_scan_flops $scan_twins $enable_net]
figure scan_flops_swapped $swapped

# Any plain flop left has a master that the twin table lacks.
set plain 0
foreach inst [[block] getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
figure plain_flops_left $plain

finish_stage
save_stage $stage
if {$plain > 0} {
  error "$plain flops without a scan twin"
}
