# ============================================================================
# place.tcl : placement, scan stitching and repair of ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/pads.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl

set stage place
start_figures
set_thread_count $thread_count
open_stage pdn
set folder [stage_dir $stage]

# ---------------------------------------------------------------- constraints
# Messages of the constraint reader go to a file as well, where a
# constraint that matched nothing is counted.
sta::redirect_file_begin $folder/sdc_read.log
read_sdc $sdc_file
sta::redirect_file_end
set unmatched 0
set handle [open $folder/sdc_read.log]
while {[gets $handle line] >= 0} {
  puts $line
  if {[regexp {not found|does nothing|matched nothing|no objects} $line]} {
    incr unmatched
  }
}
close $handle
figure unmatched_constraints $unmatched

# The kit's wire values are read where they lie. Their file takes the
# layer range from the environment.
set ::env(MIN_ROUTING_LAYER) [lindex [split $signal_layers -] 0]
set ::env(MAX_ROUTING_LAYER) [lindex [split $signal_layers -] 1]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# Slow corner with 5% on every delay, late up and early down.
set_timing_derate -late  [expr {1.0 + $timing_derate}]
set_timing_derate -early [expr {1.0 - $timing_derate}]

# ---------------------------------------------------------------- global placement
timed global_place {
  global_placement -timing_driven -density $place_density
}

# ---------------------------------------------------------------- spares
# The spare clusters go in after global placement and before the repair
# that buffers the reset and scan enable nets that their flops load.
set spare_clock_net [[[port_pad $clock_port] findITerm p2c] getNet]
set spare_clusters [insert_spare_clusters [spare_reset_net $spare_reset_register] [input_pad_net $scan_enable_port] \
  $spare_clock_net]
set spare_count 0
set tie_count 0
foreach cluster $spare_clusters {
  incr spare_count [lindex $cluster 1]
  incr tie_count [lindex $cluster 2]
}
set spare_area 0.0
set tie_area 0.0
foreach inst [spare_insts] {
  if {[[$inst getMaster] getName] eq $spare_tie_master} {
    set tie_area [expr {$tie_area + [master_area $inst]}]
  } else {
    set spare_area [expr {$spare_area + [master_area $inst]}]
  }
}
figure spare_clusters      [llength $spare_clusters]
figure spare_cells         $spare_count
figure spare_ties          $tie_count
figure spare_area_um2      [format %.0f $spare_area]
figure spare_tie_area_um2  [format %.0f $tie_area]
global_connect

# ---------------------------------------------------------------- scan chains
set chains [stitch_scan_chains $scan_chain_count $scan_in_port $scan_out_port [dbu $scan_column_width]]
write_scan_chains $chains $folder/scan_chains.txt

set lengths {}
dict for {index chain} $chains {
  lappend lengths [llength $chain]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
figure scan_chain_lengths [join $lengths ,]
set spread [expr {double($longest - $shortest) / $shortest}]
figure scan_chain_spread_pct [format %.2f [expr {100.0 * $spread}]]

# ---------------------------------------------------------------- repair and legalize
estimate_parasitics -placement
timed repair_design {
  repair_design
}

timed detailed_place {
  detailed_placement
  check_placement -report_file_name $folder/placement_faults.rpt
}

global_connect
lassign [spare_reach $spare_clusters] reach_longest reach_mean
figure spare_reach_max_um  [format %.1f $reach_longest]
figure spare_reach_mean_um [format %.1f $reach_mean]
write_spare_list $folder/spares.tsv

set open_pins [count_open_supply_pins]
figure open_supply_pins $open_pins

set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $folder/grid_$net.rpt} message]} {
    puts "GRID-FAULT $net: $message"
    incr grid_faults
  }
}
figure grid_faults $grid_faults

# ---------------------------------------------------------------- reports
# Until the tree exists clk is ideal, and so is out_clk, which then reaches
# the board without the delay of out_clk_q and its pad that the bytes carry
# too. That delay is measured on the placed cells and given to out_clk as
# source latency, less the half period at which out_clk_q is clocked.
estimate_parasitics -placement
set forward_flop [get_cells -hierarchical *out_clk_q*]
set forward_pad  [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports out_clk]]] -filter "ref_name == sg13g2_IOPadOut16mA"]
set forward_latency [expr {[rise_arc_delay $forward_flop] + [rise_arc_delay $forward_pad]}]
set_clock_latency -source $forward_latency [get_clocks out_clk]
figure out_clk_source_latency_ns [format %.3f $forward_latency]
lassign [cell_areas] cell_area macro_area
lassign [core_rect] x0 y0 x1 y1
figure placed_cell_area_um2 [format %.0f $cell_area]
figure placed_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]]

figure wns_ns [format %.3f [sta::worst_slack -max]]
figure tns_ns [format %.3f [sta::total_negative_slack -max]]
report_worst_paths $report_path_count $folder/worst_paths.rpt
report_macro_reads $macro_table $folder/macro_reads.rpt
report_region_densities [read_regions [stage_dir floorplan]/regions.txt] $folder/region_density.rpt

check_setup -verbose -unconstrained_endpoints > $folder/unconstrained.rpt
# A forwarded clock leaves on its own port, which is the source of a generated
# clock and not a data endpoint, so such ports are not counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] > 0} {
      lappend clock_ports $name
    }
  }
}
set unconstrained 0
set handle [open $folder/unconstrained.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
    incr unconstrained
  }
}
close $handle
figure unconstrained_endpoints $unconstrained

finish_stage
save_stage $stage
# Cells without logic stay out of the netlist for the equivalence check.
write_verilog -remove_cells [concat $bond_master $pad_corner_master $pad_filler_masters $supply_masters] $folder/$stage.v

if {$unmatched + $unconstrained + $open_pins + $grid_faults > 0 || $spread > $scan_balance} {
  error "$unmatched constraint messages, $unconstrained unconstrained endpoints, $open_pins open supply pins,\
    $grid_faults supply nets apart, chains [join $lengths ,]"
}
