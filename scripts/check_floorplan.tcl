# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Run with openroad -exit from the project root. CHECK_SETTINGS names a
# file read after the block settings and CHECK_DEF a layout. Without a
# layout only the settings and the pad map are checked. A floorplan is held
# to the starting utilization, a placed layout to the placed one and to
# the scan chains.

source flow/ternion/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}
source flow/lib/design.tcl
source flow/lib/pads.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# ---------------------------------------------------------------- targets
# Targets of the ternion-dcds specification, sections 8 and 10.1, that the
# settings and the layout are held to.
set spec_utilization   0.53
set spec_edge_pads     15
set spec_pad_count     50
set spec_signal_layers Metal1-Metal5
set spec_grid_layers   {TopMetal1 TopMetal2}
set spec_chains        8
set spec_chain_spread  0.05
set spec_channel       100.0
set pin_faces {
  coef_a south
  coef_b north
  tmpl_a north
  tmpl_b north
  wgt_a  south
  wgt_b  north
}

set faults 0
proc verdict {ok name text} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr ::faults
  }
}

proc port_edge {name} {
  regsub {^u_pad_} $name {} name
  if {[string match adc_* $name]} {
    return west
  }
  if {[string match out_* $name]} {
    return east
  }
  return north
}

# ---------------------------------------------------------------- settings
verdict [expr {abs($target_utilization - $spec_utilization) < 0.001}] utilization_setting \
  "starting utilization $target_utilization, target $spec_utilization"
verdict [expr {$signal_layers eq $spec_signal_layers}] signal_layers \
  "signals on $signal_layers, target $spec_signal_layers"
verdict [expr {$grid_layers eq $spec_grid_layers}] grid_layers \
  "ring and grid on $grid_layers, target $spec_grid_layers"
verdict [expr {$pin_channel >= $spec_channel}] channel_setting \
  "channel of $pin_channel um in front of pin edges, at least $spec_channel"
verdict [expr {$macro_halo > 0}] halo_setting "macro halo of $macro_halo um"
verdict [expr {$scan_chain_count == $spec_chains && $scan_balance <= $spec_chain_spread}] scan_setting \
  "$scan_chain_count chains within [expr {100 * $scan_balance}]%"

# ---------------------------------------------------------------- pad map
set pad_rows [read_pad_map $pad_map_file]
verdict [expr {[llength $pad_rows] == $spec_pad_count}] pad_count "[llength $pad_rows] pads in the map"
foreach edge {north east south west} {
  set count [llength [pad_rows_of_edge $pad_rows $edge]]
  verdict [expr {$count <= $spec_edge_pads}] pads_$edge "$count pads, at most $spec_edge_pads"
}
set misplaced {}
foreach row $pad_rows {
  lassign $row name edge order master
  if {![is_supply_master $master] && [port_edge $name] ne $edge} {
    lappend misplaced "$name on $edge"
  }
}
verdict [expr {[llength $misplaced] == 0}] pad_sides "signal pads off their edge: [llength $misplaced] $misplaced"

# ---------------------------------------------------------------- macro orientation
read_kit_lefs
foreach {role pattern master orientation} $macro_table {
  set edge [oriented_edge [master_pin_edge [[ord::get_db] findMaster $master]] $orientation]
  verdict [expr {$edge eq [dict get $pin_faces $role]}] orientation_$role \
    "$orientation turns the pins $edge, toward [dict get $pin_faces $role] is asked"
}

if {![info exists ::env(CHECK_DEF)] || $::env(CHECK_DEF) eq ""} {
  puts "floorplan check: settings and pad map only, $faults faults"
  exit [expr {$faults > 0}]
}

# ---------------------------------------------------------------- layout
read_def $::env(CHECK_DEF)
set block [block]

set placed_cells 0
foreach inst [$block getInsts] {
  if {[is_core_cell $inst] && [$inst isPlaced]} {
    incr placed_cells
  }
}
set is_placed [expr {$placed_cells > 0}]

lassign [cell_areas] cell_area macro_area
lassign [core_rect] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($core_width - $core_height) <= 0.01 * $core_width}] square_core \
  [format "core %.2f x %.2f um" $core_width $core_height]
if {$is_placed} {
  verdict [expr {$utilization >= $spec_utilization - 0.01 && $utilization <= $placed_utilization}] placed_utilization \
    [format "%.2f%% placed, from %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $spec_utilization}] [expr {100 * $placed_utilization}]]
} else {
  verdict [expr {abs($utilization - $spec_utilization) <= 0.01}] starting_utilization \
    [format "%.2f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $spec_utilization}]]
}

# pads by edge of the die
set die [rect_microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set edge_counts {north 0 east 0 south 0 west 0}
set total_pads 0
set misplaced {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [rect_microns [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  dict incr edge_counts $edge
  incr total_pads
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[port_edge [$bterm getName]] ne $edge} {
          lappend misplaced "[$bterm getName] on $edge"
        }
      }
    }
  }
}
verdict [expr {$total_pads == $spec_pad_count}] placed_pads "$total_pads pads in the ring"
dict for {edge count} $edge_counts {
  verdict [expr {$count <= $spec_edge_pads}] placed_pads_$edge "$count pads"
}
verdict [expr {[llength $misplaced] == 0}] placed_pad_sides "signal pads off their edge: [llength $misplaced] $misplaced"

# macros: orientation, channel in front of the pin edge, keep-out
set macros {}
foreach {role pattern master orientation} $macro_table {
  dict set macros $role [find_macro $pattern $master]
}
# cells inside each macro's halo, in one pass over the cells
set halo [dbu $macro_halo]
set halo_intruders {}
dict for {role inst} $macros {
  set box [$inst getBBox]
  dict set halo_boxes $role [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  dict set halo_intruders $role 0
}
foreach cell [$block getInsts] {
  if {![is_core_cell $cell] || ![$cell isPlaced]} {
    continue
  }
  set box [$cell getBBox]
  dict for {role limits} $halo_boxes {
    lassign $limits hx0 hy0 hx1 hy1
    if {[$box xMin] < $hx1 && [$box xMax] > $hx0 && [$box yMin] < $hy1 && [$box yMax] > $hy0} {
      dict incr halo_intruders $role
    }
  }
}

dict for {role inst} $macros {
  set edge [oriented_edge [master_pin_edge [$inst getMaster]] [$inst getOrient]]
  verdict [expr {$edge eq [dict get $pin_faces $role]}] placed_orientation_$role \
    "[$inst getName] is [$inst getOrient], pins face $edge"

  lassign [rect_microns [$inst getBBox]] x0 y0 x1 y1
  switch $edge {
    south { set channel [list $x0 [expr {$y0 - $spec_channel}] $x1 $y0] }
    north { set channel [list $x0 $y1 $x1 [expr {$y1 + $spec_channel}]] }
    west  { set channel [list [expr {$x0 - $spec_channel}] $y0 $x0 $y1] }
    east  { set channel [list $x1 $y0 [expr {$x1 + $spec_channel}] $y1] }
  }
  lassign $channel cx0 cy0 cx1 cy1
  set blocked [expr {$cx0 < $core_x0 || $cy0 < $core_y0 || $cx1 > $core_x1 || $cy1 > $core_y1}]
  dict for {other other_inst} $macros {
    lassign [rect_microns [$other_inst getBBox]] ox0 oy0 ox1 oy1
    if {$other ne $role && [overlap $cx0 $cx1 $ox0 $ox1] > 0 && [overlap $cy0 $cy1 $oy0 $oy1] > 0} {
      set blocked 1
    }
  }
  verdict [expr {!$blocked}] channel_$role "$spec_channel um free in front of the $edge pin edge"

  set intruders [dict get $halo_intruders $role]
  verdict [expr {$intruders == 0}] keepout_$role "$intruders cells within the $macro_halo um halo"
}

# layers of ports, signal wires and the grid
set high_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        lappend high_ports [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_ports] == 0}] port_layers "ports above Metal5: [llength $high_ports] $high_ports"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] signal_wire_layers "$high_wires signal wire shapes above Metal5"

set grid_layers_seen {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers_seen} {
          lappend grid_layers_seen $layer
        }
      }
    }
  }
}
set stray {}
foreach layer $grid_layers_seen {
  if {$layer ni [concat Metal1 Metal5 $spec_grid_layers]} {
    lappend stray $layer
  }
}
verdict [expr {[llength $stray] == 0}] grid_wire_layers "supply wires on [lsort $grid_layers_seen]"

if {!$is_placed} {
  puts "floorplan check: floorplan, $faults faults"
  exit [expr {$faults > 0}]
}

# region density
set regions_file [file join [file dirname [file dirname $::env(CHECK_DEF)]] floorplan regions.txt]
if {[file exists $regions_file]} {
  dict for {name areas} [region_densities [read_regions $regions_file]] {
    lassign $areas row_area cell_area
    if {$row_area == 0} {
      verdict [expr {$cell_area == 0}] density_$name "no rows, [format %.0f $cell_area] um2 of cells"
      continue
    }
    set density [expr {$cell_area / $row_area}]
    verdict [expr {$density <= $region_density_max}] density_$name \
      [format "%.1f%% of the rows, at most %.0f%%" [expr {100 * $density}] [expr {100 * $region_density_max}]]
  }
} else {
  verdict 0 region_density "no region file beside the layout ($regions_file)"
}

# scan chains, traced through buffers and inverters from each scan-in pad
proc scan_flops_after {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [is_repeater_master [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set chained 0
for {set index 0} {$index < $spec_chains} {incr index} {
  set net [input_pad_net "$scan_in_port\[$index\]"]
  set chain {}
  while {1} {
    set next [scan_flops_after $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {$flop in $chain} {
      break
    }
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set length [llength $chain]
  lappend lengths $length
  incr chained $length
  if {[catch {output_register "$scan_out_port\[$index\]"} tail]} {
    set tail NULL
  }
  verdict [expr {$length > 0 && [lindex $chain end] eq $tail}] chain_${index}_end \
    "$length flops, ending on [expr {$length > 0 ? [[lindex $chain end] getName] : {nothing}}]"

  set order_ok 1
  set rising_seen 0
  foreach flop $chain {
    if {[is_falling_edge $flop]} {
      if {$rising_seen} {
        set order_ok 0
      }
    } else {
      set rising_seen 1
    }
  }
  verdict $order_ok chain_${index}_edges "falling-edge flops ahead of rising-edge ones"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
verdict [expr {$spread <= $spec_chain_spread}] chain_balance \
  [format "lengths %s, longest %.2f%% over the shortest, at most %.0f%%" [join $lengths ,] [expr {100 * $spread}] [expr {100 * $spec_chain_spread}]]
set flop_count [llength [scan_flops]]
verdict [expr {$chained == $flop_count}] chain_cover "$chained of $flop_count scan flops on the chains"

puts "floorplan check: $faults faults"
exit [expr {$faults > 0}]
