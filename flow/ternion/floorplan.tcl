# ============================================================================
# floorplan.tcl : die, pad ring, macros and rows of ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/pads.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

set stage floorplan
start_figures
set_thread_count $thread_count

# ---------------------------------------------------------------- netlist
read_kit_lefs
read_kit_libs
read_verilog $netlist_file
link_design $design_top

# ---------------------------------------------------------------- macro sizes
foreach {role pattern master orientation} $macro_table {
  set inst [find_macro $pattern $master]
  set macro($role) $inst
  set width($role)  [microns [[$inst getMaster] getWidth]]
  set height($role) [microns [[$inst getMaster] getHeight]]
  set orient($role) $orientation
}

# ---------------------------------------------------------------- core size
# Square core at the target utilization, counted as standard-cell and macro
# area over core area, rounded up to whole sites and rows. The south edge
# must also hold u_coef_b and both templates side by side, with the gaps
# between macros and the narrowest west strip.
lassign [cell_areas] cell_area macro_area
set core_side [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
set south_row [expr {$west_strip_min + $width(coef_b) + $width(tmpl_a) + $width(tmpl_b) + 2 * $macro_gap}]
set core_side [expr {max($core_side, $south_row)}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width  [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# ---------------------------------------------------------------- die size
# The die is set by the core and the ring around it, or by the longest pad
# edge where that needs more.
set pad_rows [read_pad_map $pad_map_file]
set pad_width [microns [[[ord::get_db] findMaster [lindex $pad_rows 0 3]] getWidth]]
set io_offset [expr {$seal_offset + $bond_size}]

set edge_pads 0
foreach edge {north east south west} {
  set count [llength [pad_rows_of_edge $pad_rows $edge]]
  figure pads_$edge $count
  if {$count > $pad_max_per_edge} {
    error "$count pads on the $edge edge, more than $pad_max_per_edge"
  }
  set edge_pads [expr {max($edge_pads, $count)}]
}

set die_by_core [expr {max($core_width, $core_height) + 2 * ($io_offset + $pad_depth + $ring_zone)}]
set die_by_pads [expr {2 * ($io_offset + $corner_size) + $edge_pads * $pad_width + ($edge_pads + 1) * $pad_gap_min}]
set die_side [expr {ceil(max($die_by_core, $die_by_pads))}]

# Core origin on whole sites and rows from the die corner, so that the
# tracks of every layer start at the die corner too.
set core_x [expr {floor(($die_side - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {floor(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site      $site_name

figure cell_area_um2      [format %.0f $cell_area]
figure macro_area_um2     [format %.0f $macro_area]
figure core_width_um      [format %.2f $core_width]
figure core_height_um     [format %.2f $core_height]
figure die_side_um        [format %.0f $die_side]
figure utilization_pct    [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------- tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer $grid_layers {
  make_tracks $layer
}

# ---------------------------------------------------------------- pad ring
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Every pad keeps a gap to its neighbours, which the I/O fillers close, so
# no two supply pads abut.
set row_start  [expr {$io_offset + $corner_size}]
set row_length [expr {$die_side - 2 * $row_start}]
set edge_rows  {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST}

foreach edge {north east south west} {
  set rows [pad_rows_of_edge $pad_rows $edge]
  set locations [pad_locations [llength $rows] $row_start $row_length $pad_width]
  foreach row $rows location $locations {
    lassign $row name edge order master
    if {[is_supply_master $master]} {
      place_pad -master $master -row [dict get $edge_rows $edge] -location $location $name
    } else {
      place_pad -row [dict get $edge_rows $edge] -location $location [[port_pad [pad_port $name] $master] getName]
    }
  }
}

place_corners $pad_corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_filler_masters
}
global_connect
connect_by_abutment

set bond_inset [expr {($pad_width - $bond_size) / 2.0}]
set pad_names {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_names [$inst getName]
  }
}
place_bondpad -bond $bond_master -offset [list $bond_inset [expr {-$bond_size}]] $pad_names
place_pad_terminals Metal5
remove_io_rows

# ---------------------------------------------------------------- macros
# Positions scaled by the core height and derived from the macro sizes.
# The coefficient pair frames the lane band at the west, the weight pair
# faces itself across the pin channel at the north-east, and the templates
# sit at the south-east edge.

proc snap_x {value} {
  return [expr {floor($value / $::site_width) * $::site_width}]
}
proc snap_y {value} {
  return [expr {floor($value / $::row_height) * $::row_height}]
}

# The west strip and the clock column share the width that the coefficient
# and weight macros leave, as they do in a 1,370 um core. The strip gives way
# further where the templates would not fit beside u_coef_b on the south
# edge. Their facing side edges carry no pins, so only the gap that the
# macros' wells need is left between them.
set spare      [expr {$core_width - $width(coef_a) - $width(wgt_a)}]
set plan_spare [expr {$plan_core_side - $width(coef_a) - $width(wgt_a)}]
set template_b [snap_x [expr {$core_width - $width(tmpl_b)}]]
set template_a [snap_x [expr {$template_b - $macro_gap - $width(tmpl_a)}]]
set coef_x     [snap_x [expr {min($plan_west_strip * $spare / $plan_spare, $template_a - $macro_gap - $width(coef_b))}]]
if {$coef_x < 0} {
  error "the templates and u_coef_b need [expr {-$coef_x}] um more than the core width"
}

set scale      [expr {$core_height / $plan_core_side}]
set lane_top   [snap_y [expr {$height(coef_b) + $plan_lane_band * $scale}]]
set weight_x   [snap_x [expr {$core_width - $width(wgt_a)}]]
set weight_top [snap_y [expr {$core_height - $height(wgt_a)}]]
set weight_low [snap_y [expr {$weight_top - $pin_channel - $height(wgt_b)}]]

set macro_at(coef_b) [list $coef_x 0]
set macro_at(coef_a) [list $coef_x $lane_top]
set macro_at(wgt_a)  [list $weight_x $weight_top]
set macro_at(wgt_b)  [list $weight_x $weight_low]
set macro_at(tmpl_a) [list $template_a 0]
set macro_at(tmpl_b) [list $template_b 0]

set coef_right   [expr {$coef_x + $width(coef_a)}]
set clock_column [expr {$weight_x - $coef_right}]
set north_west_y [expr {$lane_top + $height(coef_a)}]
figure west_strip_um     [format %.1f $coef_x]
figure lane_band_um      [format "%.1f x %.1f" $width(coef_a) [expr {$lane_top - $height(coef_b)}]]
figure clock_column_um   [format %.1f $clock_column]
if {$clock_column < $clock_column_min} {
  error "clock column of $clock_column um between the coefficient and weight macros, under $clock_column_min um"
}
if {$north_west_y > $core_height} {
  error "u_coef_a ends at $north_west_y um, above the core"
}

foreach role [array names macro] {
  lassign $macro_at($role) x y
  place_macro -macro_name [$macro($role) getName] -exact \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient($role)
  $macro($role) setPlacementStatus FIRM
}

# ---------------------------------------------------------------- regions
# Regions of the floorplan table, kept for the density report.
proc core_box {x0 y0 x1 y1} {
  return [list [expr {$::core_x + $x0}] [expr {$::core_y + $y0}] [expr {$::core_x + $x1}] [expr {$::core_y + $y1}]]
}

write_regions [stage_dir $stage]/regions.txt [list \
  west_strip   [core_box 0 0 $coef_x $north_west_y] \
  lane_band    [core_box $coef_x 0 $coef_right $north_west_y] \
  north_west   [core_box 0 $north_west_y $coef_right $core_height] \
  template_row [core_box $coef_right 0 $core_width $height(tmpl_a)] \
  east_centre  [core_box $coef_right $height(tmpl_a) $core_width $weight_low] \
  clock_column [core_box $coef_right $weight_low $weight_x $core_height] \
  weight_pair  [core_box $weight_x $weight_low $core_width $core_height]]

# ---------------------------------------------------------------- rows and keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The clock column keeps half its sites free for the trunk from the north
# clock pad and its buffers.
create_blockage -max_density $clock_column_density -region [core_box $coef_right $weight_low $weight_x $core_height]

set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- checks
set faults [check_macros]
finish_stage
save_stage $stage
if {$faults > 0} {
  error "$faults macro faults"
}
