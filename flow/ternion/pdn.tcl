# ============================================================================
# pdn.tcl : core ring, grid and macro straps of ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl

set stage pdn
start_figures
set_thread_count $thread_count
open_stage scan

# ---------------------------------------------------------------- supply nets
# The SRAMs' array supply joins VDD. The I/O supplies run in the pad ring
# alone and are joined by abutment.
add_global_connection -net VDD   -pin_pattern {^VDD$}        -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VDD   -pin_pattern {^vdd$}        -power
add_global_connection -net VSS   -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}       -ground
add_global_connection -net VSS   -pin_pattern {^vss$}        -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}      -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# TopMetal1 runs north and TopMetal2 east. The ring lines are wider than
# 5 um, so they keep the TM2.bR spacing to each other and to the straps.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width_tm2 -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- macro straps
# The SRAM supply pins stand upright on Metal4. Metal5 straps cross them and
# take them up to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- checks
set open_pins [count_open_supply_pins]
figure open_supply_pins $open_pins

set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [stage_dir $stage]/grid_$net.rpt} message]} {
    puts "GRID-FAULT $net: $message"
    incr grid_faults
  }
}
figure grid_faults $grid_faults

set tm2_faults [check_wide_topmetal2 TopMetal2 $tm2_wide $tm2_spacing $tm2_parallel]
figure tm2_spacing_faults $tm2_faults

finish_stage
save_stage $stage
if {$open_pins + $grid_faults + $tm2_faults > 0} {
  error "power grid faults: $open_pins open supply pins, $grid_faults nets apart, $tm2_faults TM2.bR"
}
