# ============================================================================
# route.tcl : global and detailed routing of ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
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

# ---------------------------------------------------------------- tree on global routes
# The global routes put the gated branches of the tree up to 0.05 ns away
# from the clock stage's estimate. Before the repair sees them, the gates'
# first buffers, the leaves and the SRAMs' leaves are sized once more on
# these wires, with no cell moved. Sizing can slow a branch more easily
# than it can speed one up, so the target lies late in the spread.
# A pass that leaves the clock's spread wider than it found it is undone.
estimate_parasitics -global_routing
set status_pins [port_register_clock_pins $status_ports]
foreach clock $clock_balance_clocks {
  set sizes {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] >= 0} {
      dict set sizes [$inst getName] [[$inst getMaster] getName]
    }
  }
  set rows [dict get [clock_arrivals $status_pins] $clock]
  set late [lsort -real [lmap row $rows {lindex $row 1}]]
  set target [lindex $late [expr {int([llength $late] * $clock_global_quantile)}]]
  timed balance_global_$clock {
    lassign [balance_clock_branches $clock [lmap row $rows {lindex $row 0}] $target $clock_buffers 0] \
      merged gates leaves moved
  }
  set after [lsort -real [lmap row [dict get [clock_arrivals $status_pins] $clock] {lindex $row 1}]]
  set spread_before [expr {[lindex $late end] - [lindex $late 0]}]
  set spread_after [expr {[lindex $after end] - [lindex $after 0]}]
  set kept [expr {$spread_after < $spread_before}]
  if {!$kept} {
    dict for {name master} $sizes {
      if {[[[block] findInst $name] getMaster] ne [[ord::get_db] findMaster $master]} {
        replace_cell [get_cells $name] $master
      }
    }
  }
  figure ${clock}_balanced_global "target [format %.3f $target], spread [format %.3f $spread_before] before,\
    [format %.3f $spread_after] after, $gates gates, $leaves leaves, [expr {$kept ? {kept} : {undone}}]"
}
figure macro_leaves_sized_global [balance_macro_leads $macro_table $macro_lead_window $clock_buffers 0]

# ---------------------------------------------------------------- repair on global routes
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
timed detailed_route {
  detailed_route -output_drc $folder/drc.rpt -verbose 1
}
read_extraction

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
# The ECO stage starts from these figures.
report_mode_slacks ""
report_worst_paths $report_path_count $folder/worst_paths.rpt
report_macro_reads $macro_table $folder/macro_reads.rpt
figure electrical_violations [electrical_violations $folder/electrical.rpt]
report_macro_clock_leads $macro_table $macro_lead_window $folder/macro_clock_leads.rpt
report_wire_length -detailed_route -summary
finish_stage

if {$open_pins + $violations + $antenna_nets > 0} {
  error "$open_pins open supply pins, $violations routing violations, $antenna_nets antenna nets"
}
