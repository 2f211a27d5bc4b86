# ============================================================================
# spare_map.tcl : patch cone mapped onto the spare types
# ============================================================================

# Called as: gatesyn tools/spare_map.tcl CONE.v OUT.v LIBERTY MASTERS..
# The Liberty is the core library with the spare types' areas priced by
# how scarce each is near the cone.
lassign $argv cone_file out_file liberty_file
set masters [lrange $argv 3 end]

set_thread_count 1
read_liberty $liberty_file

# Every cell but the spare types is barred. The mapper also needs the
# buffer among them, though the cone has no path to time.
set_dont_use {sg13g2_*}
unset_dont_use $masters

read_verilog $cone_file
link_design spare_cone

# The cone has no clock, so it is built for area, which here means the
# fewest of the scarcest spares.
synthesize -goal area
write_netlist -noattr $out_file
report_cell_usage
