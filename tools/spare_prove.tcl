# ============================================================================
# spare_prove.tcl : miter of a patch cone built for area
# ============================================================================

# Called as: gatesyn tools/spare_prove.tcl MITER.v OUT.v
lassign $argv miter_file out_file

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 1
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $miter_file
link_design spare_miter
synthesize -goal area
write_netlist -noattr $out_file
