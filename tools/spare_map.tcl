# ============================================================================
# spare_map.tcl : patch cone mapped onto the spare types
# ============================================================================

# Called as: gatesyn tools/spare_map.tcl CONE.v OUT.v MASTERS..
lassign $argv cone_file out_file
set masters [lrange $argv 2 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 1
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Every cell but the spare types is barred. The mapper also needs the
# buffer among them, though the cone has no path to time.
set_dont_use {sg13g2_*}
unset_dont_use $masters

read_verilog $cone_file
link_design spare_cone

# The cone has no clock, so it is built for area, which here means the
# fewest spares.
synthesize -goal area
write_netlist -noattr $out_file
report_cell_usage
