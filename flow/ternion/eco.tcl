# ============================================================================
# eco.tcl : repairs of ternion on the routed, extracted layout
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/tree.tcl
source flow/lib/eco.tcl

set stage eco
start_figures
set_thread_count $thread_count
read_corner_libs

# The repairs start from the routed layout, or from the stage named in
# REPAIR_START, which must end with its extraction as route does.
set start_stage [expr {[info exists ::env(REPAIR_START)] ? $::env(REPAIR_START) : "route"}]
read_db [stage_dir $start_stage]/$start_stage.odb
set folder [stage_dir $stage]
set changes $folder/changes.rpt
file delete $changes $folder/drc.rpt $folder/$stage.odb

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach name {slow fast} {
  read_corner_spef $name [stage_dir $start_stage]/$start_stage.$name.spef
}
report_mode_slacks routed
figure routed_electrical_violations [electrical_violations $folder/electrical_routed.rpt]

# Nets of the cells that a pass added, resized or moved lose their wires,
# so that the router takes them up again.
proc unroute_changed_cells {before} {
  set count 0
  foreach inst [[block] getInsts] {
    if {![is_core_cell $inst] || [[$inst getMaster] getName] in $::filler_masters} {
      continue
    }
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

proc route_changes {name} {
  timed detailed_route_$name {
    detailed_route -output_drc $::folder/drc.rpt -verbose 1
  }
  read_extraction
}

# ---------------------------------------------------------------- SRAM lead on extracted wires
# The placement puts single clock pins up to 0.1 ns off their routed
# arrival, so an SRAM can come to lead a capture register by more than
# its window allows. Such a register moves to a leaf nearby that is clocked
# earlier, and the change is routed and extracted again, in three rounds at
# most.
for {set round 1} {$round <= 3} {incr round} {
  set before [eco_snapshot]
  global_route -start_incremental
  lassign $macro_lead_window lead_low lead_high
  set moved [retap_capture_registers $macro_table [expr {$lead_high - $macro_lead_guard}] \
    [expr {$lead_low + $macro_lead_guard}] $retap_radius]
  global_route -end_incremental
  figure capture_registers_moved_$round $moved
  if {$moved == 0} {
    break
  }
  filler_placement $filler_masters
  global_connect
  route_changes lead_$round
  report_eco_changes lead_$round $before [eco_snapshot] $changes
  report_mode_slacks lead_$round
}

# ---------------------------------------------------------------- SRAM lead by buffer size
# A macro whose capture registers still lie outside its lead after the moves
# has the buffers that the clock stage put on its tap and capture branches
# tried at every size of clock buffer on the extracted wires, and the size
# that keeps it furthest inside its lead stays. The resized buffers are
# legalized with every other cell locked, and their nets routed again.
proc extracted_lead_margin {name} {
  lassign [macro_clock_lead $name] lead_min lead_max
  lassign $::macro_lead_window low high
  return [expr {min($lead_min - $low, $high - $lead_max)}]
}

set before [eco_snapshot]
set resized {}
foreach {role pattern master orientation} $macro_table {
  set name [[find_macro $pattern $master] getName]
  if {[extracted_lead_margin $name] >= 0} {
    continue
  }
  set buffers {}
  foreach inst [[block] getInsts] {
    if {[string match "capture_clock_${role}*" [$inst getName]] || [string match "${role}_clock*" [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set margins {}
  foreach cell $clock_buffers {
    foreach buffer $buffers {
      replace_cell [get_cells [$buffer getName]] $cell
    }
    lappend margins $cell [extracted_lead_margin $name]
  }
  set best [lindex [lsort -real -decreasing -stride 2 -index 1 $margins] 0]
  foreach buffer $buffers {
    replace_cell [get_cells [$buffer getName]] $best
  }
  figure lead_buffers_$role "[llength $buffers] $best"
  lappend resized {*}$buffers
}
if {[llength $resized] > 0} {
  remove_fillers
  global_route -start_incremental
  set held {}
  foreach inst [[block] getInsts] {
    if {$inst ni $resized} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  unroute_changed_cells [lindex $before 0]
  global_route -end_incremental
  filler_placement $filler_masters
  global_connect
  route_changes lead_size
  report_eco_changes lead_size $before [eco_snapshot] $changes
  report_mode_slacks lead_size
}

# ---------------------------------------------------------------- slew and load on extracted wires
# The router takes a few nets between the north-west and the lane band round
# u_coef_a through the crowded clock column, at up to five times their
# placed length, and their drivers then miss the library's slew limit.
# They are repaired on the extracted wires. Only new and resized cells are
# legalized, and their nets are routed again.
# Legalizes the cells that a repair added or resized, with every other
# cell locked, and routes their nets again.
proc route_repaired_cells {name before} {
  set held {}
  foreach inst [[block] getInsts] {
    set inst_name [$inst getName]
    if {[dict exists [lindex $before 0] $inst_name]
        && [lindex [dict get [lindex $before 0] $inst_name] 0] eq [[$inst getMaster] getName]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  figure ${name}_nets_unrouted [unroute_changed_cells [lindex $before 0]]

  global_route -end_incremental
  filler_placement $::filler_masters
  global_connect
  route_changes $name
  report_eco_changes $name $before [eco_snapshot] $::changes
  report_mode_slacks $name
}

set electrical [electrical_violations $folder/electrical_before.rpt]
if {$electrical > 0} {
  set before [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  route_repaired_cells electrical $before
}

# ---------------------------------------------------------------- hold on extracted wires
# The routed wires can leave a path into an SRAM's data pins under the
# chip's 0.08 ns of hold at the fast corner, though the repairs before
# routing aim at 0.1 ns. Such paths get delay cells on the extracted
# wires, with every other cell locked. The repair aims at 0.08 ns alone,
# which the sign-off reads about 0.015 ns higher, since aiming at 0.1 ns
# here pads some 860 paths that already meet the chip's figure.
set routed_hold [tcl::mathfunc::min {*}[lmap mode [list func {*}$::test_modes] {mode_slack $mode min}]]
if {$routed_hold < $routed_hold_target} {
  set before [eco_snapshot]
  remove_fillers
  global_route -start_incremental
  timed repair_hold_routed {
    repair_timing -hold -hold_margin $routed_hold_target
  }
  route_repaired_cells hold $before
}

# ---------------------------------------------------------------- checks
if {![file exists $folder/$stage.odb]} {
  save_stage $stage
}
set open_pins [count_open_supply_pins]
figure open_supply_pins $open_pins
figure electrical_violations [electrical_violations $folder/electrical.rpt]

set violations 0
if {[file exists $folder/drc.rpt]} {
  set handle [open $folder/drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
figure drc_violations $violations
set antenna_nets [check_antennas -report_file $folder/antenna.rpt]
figure antenna_nets $antenna_nets

# ---------------------------------------------------------------- timing on extracted wires
report_mode_slacks ""
report_worst_paths $report_path_count $folder/worst_paths.rpt
report_macro_reads $macro_table $folder/macro_reads.rpt
report_clock_arrivals [port_register_clock_pins $status_ports] $folder/clock_arrivals.rpt

# The test modes run every domain on clk through the test clock muxes, so
# their trees differ from func at the muxes and below.
foreach mode $::test_modes {
  set_mode $mode
  report_clock_arrivals [port_register_clock_pins $status_ports] $folder/clock_arrivals_$mode.rpt $mode
}
set_mode func
report_spare_enable_hold ${spare_pattern}_flop* $folder/spare_enable_hold.rpt
set lead_faults [report_macro_clock_leads $macro_table $macro_lead_window $folder/macro_clock_leads.rpt]
figure macro_lead_faults $lead_faults
figure forward_lag_ns [format "%.3f fast %.3f" [forward_lag $forward_port $forward_byte_port slow] \
  [forward_lag $forward_port $forward_byte_port fast]]
report_wire_length -detailed_route -summary

# Cells and utilization without the fillers.
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
  } elseif {[is_core_cell $inst] && [[$inst getMaster] getName] ni $filler_masters} {
    incr cell_count
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
lassign [core_rect] cx0 cy0 cx1 cy1
figure cell_count      $cell_count
figure cell_area_um2   [format %.0f $cell_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / (($cx1 - $cx0) * ($cy1 - $cy0))}]]
finish_stage

if {$open_pins + $violations + $antenna_nets + $lead_faults > 0} {
  error "$open_pins open supply pins, $violations routing violations, $antenna_nets antenna nets,\
    $lead_faults SRAMs out of their clock lead"
}
