# ============================================================================
# clock.tcl : clock trees and timing repair of ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/pads.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/tree.tcl

set stage clock
start_figures
set_thread_count $thread_count
read_corner_libs
read_db [stage_dir place]/place.odb
set folder [stage_dir $stage]

# ---------------------------------------------------------------- constraints
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ---------------------------------------------------------------- root and trunk
# clk enters from its pad right above the clock column. The root buffer
# stands at the top of the column and the trunk buffer at its foot, near the
# core centre, so the trunk runs down the column and never across u_coef_a,
# which no wire can cross upright. Both are kept out of the tree builder's
# reach, which builds the tree below the trunk.
lassign [dict get [read_regions [stage_dir floorplan]/regions.txt] clock_column] x0 y0 x1 y1
set column_x   [expr {($x0 + $x1) / 2.0}]
set clock_pad  [port_pad $clock_port]
set clock_net  [get_nets -of_objects [get_pins [$clock_pad getName]/p2c]]

set root  [insert_buffer -buffer_cell $clock_root_cell -net $clock_net \
  -location [list $column_x [expr {$y1 - $clock_column_inset}]] -buffer_name clock_root -net_name clock_root]
set trunk [insert_buffer -buffer_cell $clock_root_cell -net $clock_net \
  -location [list $column_x [expr {$y0 + $clock_column_inset}]] -buffer_name clock_trunk -net_name clock_trunk]
set_dont_touch [list $root $trunk]
detailed_placement

# ---------------------------------------------------------------- scheduled arrivals
# Two groups of clock pins are scheduled ahead of the tree, and the tree
# builder builds each lead as skew. Every SRAM's clock pins lead the
# registers that capture its read data by macro_clock_lead, which the read
# path needs at 130 MHz. irq, bist_done and bist_fail leave through pads
# that drive the board's 10 pF, with an output delay against clk at its
# pin, so their registers lead the tree by status_clock_lead.
set scheduled {}
foreach {role pattern master orientation} $macro_table {
  set name [[find_macro $pattern $master] getName]
  foreach pin {A_CLK A_BIST_CLK} {
    set_clock_latency [expr {-$macro_clock_lead}] [get_pins $name/$pin]
    lappend scheduled $name/$pin
  }
}
set status_pins [port_register_clock_pins $status_ports]
foreach pin $status_pins {
  set_clock_latency [expr {-$status_clock_lead}] [get_pins $pin]
  lappend scheduled $pin
}
figure scheduled_clock_pins [llength $scheduled]

# Registers of the ADC and SPI buses.
set edges [clock_edges]
set bus_pins {}
foreach end [get_fanout -from [get_ports $bus_ports] -endpoints_only] {
  foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
    lappend bus_pins [get_full_name $pin]
  }
}
set bus_pins [lsort -unique $bus_pins]

# ---------------------------------------------------------------- tree
estimate_parasitics -placement
# Every leaf is one cell, so that a leaf's delay does not follow its load
# and the balancing below has one size to work from.
timed clock_tree {
  clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_max_skew \
    -buf_list $clock_buffers -root_buf $clock_root_cell -sink_clustering_buffer $clock_leaf_cell \
    -apply_ndr root_only -latency_as_skew
}
report_cts -out_file $folder/tree.rpt

# ---------------------------------------------------------------- registers at ports
# Sign-off holds the registers at a clock's ports within 0.6 ns of its mean
# arrival. The falling-edge registers of the ADC bus see the input pad's
# slow falling edge, 0.6 to 0.7 ns behind the rest of adc_clk at every
# corner. A bus register more than port_skew_limit behind the mean at the
# slow corner is hung higher by the difference.
set means {}
set lifted 0
foreach name $bus_pins {
  estimate_parasitics -placement
  lassign [lindex [pin_latencies [get_pins $name] slow $edges] 0] clock falling early late
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_latency $clock $edges]
  }
  set excess [expr {$late - [dict get $means $clock]}]
  if {$excess > $port_skew_limit} {
    incr lifted [lift_clock_pin [get_pins $name] $excess]
  }
}
figure bus_registers_lifted $lifted

# Where the falling-edge bus registers still trail their clock's mean, its
# rising-edge branches are held back behind one more buffer.
set falling_pins {}
foreach name $bus_pins {
  lassign [lindex [pin_latencies [get_pins $name] slow $edges] 0] clock falling
  if {$falling} {
    dict lappend falling_pins $clock $name
  }
}
dict for {clock pins} $falling_pins {
  lassign [hold_back_rising_branches $pins $clock $hold_back_cells] cell trail
  figure ${clock}_rising_delay "$cell, fall pins [format %.3f $trail] behind the mean"
}

detailed_placement

# ---------------------------------------------------------------- timing behind the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ---------------------------------------------------------------- gated branches balanced
# The builder balances the branches behind the clock gates from its own
# estimate of their delay, and whole branches come out up to 0.1 ns early
# or late. Each pass hangs and sizes the gates, sizes the leaves and moves
# the stray registers against the clock's median arrival, and the placer
# then legalizes the cells that changed size. Before the first pass and
# after the last, the ungated tree's buffers are sized for slew.
figure tree_sized_for_slew [size_tree_for_slew $clock_buffers $clock_tree_slew]
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  foreach clock $clock_balance_clocks {
    estimate_parasitics -placement
    set rows [dict get [clock_arrivals $status_pins] $clock]
    set late [lsort -real [lmap row $rows {lindex $row 1}]]
    set target [lindex $late [expr {int([llength $late] * $clock_balance_quantile)}]]
    timed balance_$clock {
      lassign [balance_clock_branches $clock [lmap row $rows {lindex $row 0}] $target $clock_buffers 1] \
        merged gates leaves moved
    }
    figure ${clock}_balanced_$pass "target [format %.3f $target], spread [format %.3f [expr {[lindex $late end] - [lindex $late 0]}]]\
      before, $merged registers merged, $gates gates, $leaves leaves, $moved registers moved"
    detailed_placement
  }
}
estimate_parasitics -placement
figure tree_sized_for_slew_balanced [size_tree_for_slew $clock_buffers $clock_tree_slew]
figure macro_leaves_sized [balance_macro_leads $macro_table $macro_lead_window $clock_buffers]
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- forwarded clock phase
# out_clk must rise 1.5 core periods after the bytes change, at the pins.
# Its register takes clk's falling edge, which the clk pad passes about
# 1.1 ns later than the rising edge at the slow corner (0.9 ns at the fast
# one), so out_clk_q is hung higher in the tree where the two pins' lag is
# nearest 0 at both corners.
set forward_pin [get_pins -of_objects [get_cells -hierarchical $forward_register] -filter "is_register_clock == 1"]
lassign [phase_forward_clock $forward_pin $forward_port $forward_byte_port] moved lag_slow lag_fast
figure forward_clock_moved $moved
figure forward_lag_ns [format "%.3f fast %.3f" $lag_slow $lag_fast]

report_mode_slacks tree

timed repair_setup {
  repair_timing -setup -setup_margin $setup_margin
}
timed repair_hold {
  repair_timing -hold -hold_margin $hold_margin
}
timed detailed_place {
  detailed_placement
  check_placement -report_file_name $folder/placement_faults.rpt
}
global_connect

# ---------------------------------------------------------------- scan enable
# scan_en must reach the SCE pin of every scan flop and clock gate through a
# tree of repeaters, none of which drives more than the fanout limit. The
# repair buffers a port under case analysis only when asked to.
proc scan_enable_tree {} {
  set widest 0
  set ends {}
  set nets [list [input_pad_net $::scan_enable_port]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {![is_repeater_master [[$inst getMaster] getName]]} {
        lappend ends [[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $widest $ends]
}

set enable_pins 0
foreach inst [[block] getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr enable_pins
  }
}
lassign [scan_enable_tree] enable_fanout enable_ends
if {$enable_fanout > $clock_fanout} {
  repair_design -case_ports
  detailed_placement
  lassign [scan_enable_tree] enable_fanout enable_ends
}
set enable_reached [llength [lsearch -all -exact $enable_ends SCE]]
figure scan_enable_max_fanout $enable_fanout
figure scan_enable_pins       "$enable_reached of $enable_pins"

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_mode_slacks ""
report_worst_paths $report_path_count $folder/worst_paths.rpt
report_macro_reads $macro_table $folder/macro_reads.rpt
report_clock_arrivals $status_pins $folder/clock_arrivals.rpt
figure macro_lead_faults [report_macro_clock_leads $macro_table $macro_lead_window $folder/macro_clock_leads.rpt]

set cell_count 0
foreach inst [[block] getInsts] {
  if {[is_core_cell $inst]} {
    incr cell_count
  }
}
lassign [cell_areas] cell_area macro_area
lassign [core_rect] cx0 cy0 cx1 cy1
figure cell_count        $cell_count
figure cell_area_um2     [format %.0f $cell_area]
figure utilization_pct   [format %.2f [expr {100.0 * ($cell_area + $macro_area) / (($cx1 - $cx0) * ($cy1 - $cy0))}]]
set open_pins [count_open_supply_pins]
figure open_supply_pins $open_pins

finish_stage
save_stage $stage

set enable_faults [expr {$enable_fanout > $clock_fanout || $enable_reached != $enable_pins || [llength $enable_ends] != $enable_pins}]
if {$enable_faults + $open_pins > 0} {
  error "scan_en fanout $enable_fanout to [llength $enable_ends] pins ($enable_reached of $enable_pins SCE),\
    $open_pins open supply pins"
}
