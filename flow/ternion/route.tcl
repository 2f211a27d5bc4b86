# ============================================================================
# route.tcl : global and detailed routing of ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/tree.tcl

set stage route
start_figures
set_thread_count $thread_count
read_corner_libs
read_db [stage_dir clock]/clock.odb
set folder [stage_dir $stage]

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ---------------------------------------------------------------- global route
# The vertical layers keep their whole capacity. u_coef_a and u_wgt_b close
# Metal2 and Metal4 over most of the core's width, and every net between the
# north-west and the south half passes the 57 um of the clock column or the
# west strip, where any cut on those layers overflows.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Tracks over the adjusted capacity, summed from the congestion report,
# which the router writes only where a route overflows.
proc route_globally {name} {
  set report $::folder/$name.congestion.rpt
  file delete $report
  global_route -guide_file $::folder/$name.guide -congestion_report_file $report -allow_congestion
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        incr overflow $tracks
      }
    }
    close $handle
  }
  figure ${name}_overflow $overflow
  if {$overflow > 0} {
    error "global route $name overflows by $overflow tracks, see $report"
  }
}

timed global_route {
  route_globally global
}
report_wire_length -global_route -summary

# ---------------------------------------------------------------- repair on global routes
estimate_parasitics -global_routing
report_mode_slacks global

timed repair_global {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -report_file_name $folder/placement_faults.rpt
}
timed global_route_repaired {
  route_globally repaired
}

# ---------------------------------------------------------------- antennas
timed repair_antennas {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement -report_file_name $folder/placement_faults.rpt
}
figure antenna_nets_global [check_antennas -report_file $folder/antenna_global.rpt]

# ---------------------------------------------------------------- fillers
# Filler cells alone: the kit's decap cells break rule M1.b.
filler_placement $filler_masters
global_connect
check_placement -report_file_name $folder/placement_faults.rpt
set open_pins [count_open_supply_pins]
figure open_supply_pins $open_pins

# ---------------------------------------------------------------- detailed route
# The database is saved before every extraction, which drops the router's
# patches.
proc read_extraction {} {
  save_stage $::stage
  foreach {name path} [write_corner_spefs $::folder] {
    foreach scene [get_scenes *$name] {
      read_spef -corner [get_name $scene] $path
    }
  }
}

timed detailed_route {
  detailed_route -output_drc $folder/drc.rpt -verbose 1
}
read_extraction

# ---------------------------------------------------------------- SRAM lead on extracted wires
# The placement puts single clock pins up to 0.1 ns off their routed
# arrival, so an SRAM can come to lead a capture register by more than
# macro_clock_lead. Such a register moves to a leaf nearby that is clocked
# earlier, and the change is routed and extracted again, in three rounds at
# most.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set moved [retap_capture_registers $macro_table [expr {$macro_clock_lead - $macro_lead_guard}] \
    $macro_lead_guard $retap_radius]
  global_route -end_incremental
  filler_placement $filler_masters
  global_connect
  figure capture_registers_moved_$round $moved
  if {$moved == 0} {
    break
  }
  timed detailed_route_$round {
    detailed_route -output_drc $folder/drc.rpt -verbose 1
  }
  read_extraction
}

# ---------------------------------------------------------------- slew and load on extracted wires
# The router takes a few nets between the north-west and the lane band round
# u_coef_a through the crowded clock column, at up to five times their
# placed length, and their drivers then miss the library's slew limit.
# They are repaired on the extracted wires and routed again. Pins of pads
# and SRAMs are not counted: the output pads' limits lie below any board
# load, and the 64x64 SRAM's Liberty gives A_DOUT a load limit that no
# cell meets.
proc electrical_violations {report} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)/\S+\s.*\(VIOLATED\)} $line -> name]} {
      set inst [[block] findInst $name]
      if {$inst ne "NULL" && [is_core_cell $inst]} {
        incr count
      }
    }
  }
  close $handle
  return $count
}

set electrical [electrical_violations $folder/electrical_routed.rpt]
figure electrical_violations_routed $electrical
if {$electrical > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $filler_masters
  global_connect
  timed detailed_route_electrical {
    detailed_route -output_drc $folder/drc.rpt -verbose 1
  }
  read_extraction
}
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
set lead_faults [report_macro_clock_leads $macro_table $macro_clock_lead $folder/macro_clock_leads.rpt]
figure macro_lead_faults $lead_faults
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
