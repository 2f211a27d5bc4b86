# ============================================================================
# sdf.tcl : SDF of the routed ternion at one corner
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl

# SDF_CORNER is slow or fast, one corner a session, because the timer would
# otherwise write one corner's cells with the other's wires.
set sdf_corner $::env(SDF_CORNER)
if {$sdf_corner ni {slow fast}} {
  error "no SDF corner $sdf_corner; the corners are slow and fast"
}
set stage  sdf
set folder [stage_dir $stage]
set final  [stage_dir final]
set_thread_count [expr {[info exists ::env(SDF_THREADS)] ? $::env(SDF_THREADS) : $thread_count}]

# ---------------------------------------------------------------- libraries
set corner_files [corner_libs $sdf_corner]
foreach lib $corner_files {
  read_liberty $lib
}
read_db $final/final.odb

set libraries [lsort [lmap library [get_libs *] {get_name $library}]]
set expected  [lsort [lmap path $corner_files {file rootname [file tail $path]}]]
puts "libraries: $libraries"
if {$libraries ne $expected} {
  error "libraries loaded: $libraries, expected: $expected"
}

# ---------------------------------------------------------------- constraints
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
read_spef $final/final.$sdf_corner.spef
report_parasitic_annotation

# ---------------------------------------------------------------- delays
# The test muxes and the scan path are held off by the mode's case analysis,
# but the scan shift run needs their delays too, so arcs that timing leaves
# unused are written as well.
write_sdf -divider . -digits 6 -compute_unused_arcs $folder/ternion_$sdf_corner.sdf
puts "sdf: $folder/ternion_$sdf_corner.sdf"
