# ============================================================================
# patch.tcl : functional ECO of ternion on its final layout
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/pads.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/patch.tcl

set stage patch
start_figures
set_thread_count $thread_count
read_corner_libs
read_db $::env(PATCH_START)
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

# ---------------------------------------------------------------- netlist patch
# The patch comes from the synthesized netlists of the start and of the
# changed RTL. New registers take the scan twin of their master, and keep
# their names, so that equivalence pairs them with the new netlist.
source $::env(PATCH_DATA)
set before [eco_snapshot]
set start_cells [dict keys [lindex $before 0]]
remove_fillers
global_route -start_incremental

set patch_new_insts {}
set patch_tie_count 0
set new_flops {}
foreach {name master} $patch_registers {
  set twin [dict get $scan_twins $master]
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] [db_name $name]]
  lappend patch_new_insts $inst
  lappend new_flops $inst
}
foreach cell $patch_cells {
  lassign $cell name master source pins
  lappend patch_new_insts [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
}

set clock_pins {}
foreach cell $patch_cells {
  lassign $cell name master source pins
  set inst [[block] findInst $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# Changed pins of start cells leave their old nets, which are swept.
set loose_nets {}
set changed_pins {}
foreach sink $patch_sinks {
  lassign $sink name pin reference is_new
  set iterm [[[block] findInst $name] findITerm $pin]
  if {[lindex $reference 0] eq "clock"} {
    lappend clock_pins $iterm [lrange $reference 1 2]
    continue
  }
  if {!$is_new} {
    if {[$iterm getNet] ne "NULL"} {
      lappend loose_nets [$iterm getNet]
    }
    $iterm disconnect
    lappend changed_pins "$name/$pin"
  }
  $iterm connect [reference_net $reference]
}
set swept [sweep_dead_cells $loose_nets]
figure patch_registers_added [llength $new_flops]
figure patch_pins_changed    [llength $changed_pins]
figure patch_cells_swept     [llength $swept]

# ---------------------------------------------------------------- placement
foreach flop $new_flops {
  [$flop findITerm SCE] connect [input_pad_net $scan_enable_port]
}
seed_positions $patch_new_insts 40 20
place_new_cells $patch_new_insts
check_placement -report_file_name $folder/placement_faults.rpt

# ---------------------------------------------------------------- clocks and taps
# A new flop joins the leaf of its clock tree with the nearest sink, and a
# new cell takes its input from the buffer of its driver's net that lies
# nearest, so that no long wire runs back to the driver.
set patch_clock_buffers 0
foreach {iterm source} $clock_pins {
  lassign [inst_centre [$iterm getInst]] x y
  set root [pin_net {*}$source]
  set leaf [nearest_tree_net $root $x $y 1]
  if {$leaf eq ""} {
    set leaf [new_clock_leaf $root $x $y]
  }
  if {$leaf eq ""} {
    error "patch: no net with room in the clock tree below $source for [[$iterm getInst] getName]"
  }
  $iterm connect $leaf
}
figure patch_clock_buffers $patch_clock_buffers
foreach inst $patch_new_insts {
  lassign [inst_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD}
        || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [lsearch -exact $patch_new_insts [$driver getInst]] >= 0} {
      continue
    }
    set tap [nearest_tree_net $net $x $y 0]
    if {$tap ne $net} {
      $iterm disconnect
      $iterm connect $tap
    }
  }
}

# The scan enable comes from the net of the nearest start flop, behind the
# same delay cells that mend its hold.
set start_flops {}
foreach inst [scan_flops] {
  if {[lsearch -exact $new_flops $inst] < 0} {
    lappend start_flops $inst [inst_centre $inst]
  }
}
foreach flop $new_flops {
  lassign [inst_centre $flop] x y
  set nearest ""
  foreach {inst centre} $start_flops {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set iterm [$flop findITerm SCE]
  $iterm disconnect
  $iterm connect [[[lindex $nearest 1] findITerm SCE] getNet]
}

# ---------------------------------------------------------------- scan chains
# Half of the balance target is given to this change, so that a later one
# still has room.
set scan_spread [expr {$scan_balance / 2.0}]
lassign [insert_scan_flops [read_scan_chains $::env(PATCH_CHAINS)] $new_flops $scan_spread] chains inserted
write_scan_chains $chains $folder/scan_chains.txt
set handle [open $folder/new_registers.rpt w]
puts $handle [format "%-64s %5s  %s" register chain "after flop, distance (um)"]
foreach item $inserted {
  lassign $item name chain ahead distance
  puts $handle [format "%-64s %5d  %s, %.1f" $name $chain $ahead $distance]
}
close $handle
dict for {index chain} $chains {
  figure scan_chain_${index}_length [llength $chain]
}

# ---------------------------------------------------------------- fanout, slew, load and hold
# Synthesis leaves the buffering of wide nets to the layout, and the taps
# add loads to start nets. Only the nets that the patch touched may be
# buffered, with placement estimates, while every start cell, every
# other net and every clock net is held.
set touched [touched_nets $patch_new_insts $loose_nets]
set held {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $patch_new_insts $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $touched $net] || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The new flops hang on leaves of unequal delay, and the scan links are
# short, so hold on the new paths is mended here with the margin of the
# route stage.
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}

# The repair may also merge new tie cells, so the new cells are found
# again by name.
set patch_count [llength $patch_new_insts]
set patch_new_insts {}
foreach inst [[block] getInsts] {
  if {![dict exists [lindex $before 0] [$inst getName]] && [is_core_cell $inst]} {
    lappend patch_new_insts $inst
  }
}
figure patch_repair_cells_net [expr {[llength $patch_new_insts] - $patch_count}]
place_new_cells $patch_new_insts
check_placement -report_file_name $folder/placement_faults.rpt

# ---------------------------------------------------------------- routing
# Every net that a new cell touches, and every net that lost a pin, loses
# its wires and is routed again.
set touched [touched_nets $patch_new_insts $loose_nets]
dict for {net flag} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
figure patch_nets_unrouted [dict size $touched]
global_route -end_incremental
filler_placement $filler_masters
global_connect
set open_pins [count_open_supply_pins]
figure open_supply_pins $open_pins
timed detailed_route {
  detailed_route -output_drc $folder/drc.rpt -verbose 1
}
read_extraction
report_eco_changes patch $before [eco_snapshot] $changes
set handle [open $changes a]
foreach pin $changed_pins {
  puts $handle "  reconnected $pin"
}
foreach cell $swept {
  puts $handle "  swept $cell"
}
close $handle

# ---------------------------------------------------------------- checks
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
figure electrical_violations [electrical_violations $folder/electrical.rpt]

report_mode_slacks ""
report_worst_paths $report_path_count $folder/worst_paths.rpt
report_macro_reads $macro_table $folder/macro_reads.rpt
finish_stage

if {$open_pins + $violations + $antenna_nets > 0} {
  error "$open_pins open supply pins, $violations routing violations, $antenna_nets antenna nets"
}
