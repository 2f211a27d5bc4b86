# ============================================================================
# spare.tcl : metal-only ECO of ternion on its spare cells
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/patch.tcl
source flow/lib/spare_eco.tcl

set stage spare
start_figures
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set_thread_count $thread_count
set folder [stage_dir $stage]
file delete $folder/drc.rpt $folder/routed.def $folder/patched.def

# The base is read from its DEF, which holds the same layout as its
# database, because held special wiring is known to crash the router on a
# database read from an .odb.
read_corner_libs
read_kit_lefs
read_def $::env(SPARE_BASE)/final.def

# ---------------------------------------------------------------- base timing
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
foreach name {slow fast} {
  read_corner_spef $name $::env(SPARE_BASE)/final.$name.spef
}
report_mode_slacks base

# ---------------------------------------------------------------- rewiring
source $::env(SPARE_PLAN)
set spare_nets {}
set touched_nets {}
foreach cell $spare_cells {
  lassign $cell name master pins
  foreach {pin reference} $pins {
    if {$reference ne "tie lo"} {
      spare_net $reference
    }
  }
}
foreach sink $spare_sinks {
  spare_net [lindex $sink 2]
}
foreach dead $spare_dead {
  foreach {pin tie} [lindex $dead 2] {
    spare_net "tie $tie"
  }
}

foreach cell $spare_cells {
  lassign $cell name master pins
  set inst [find_instance $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "spare: $name is [[$inst getMaster] getName], not $master"
  }
  foreach {pin reference} $pins {
    if {$reference ne "tie lo"} {
      move_pin [$inst findITerm $pin] [spare_net $reference]
    }
  }
}
foreach sink $spare_sinks {
  lassign $sink name pin reference
  move_pin [[find_instance $name] findITerm $pin] [spare_net $reference]
}

# Dead logic stays in place as new spares: its inputs go to spare ties and
# its outputs to no net.
foreach dead $spare_dead {
  lassign $dead name master pins
  set inst [find_instance $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm ""
    }
  }
  foreach {pin tie} $pins {
    move_pin [$inst findITerm $pin] [spare_net "tie $tie"]
  }
}
figure spare_cells_used   [llength $spare_cells]
figure spare_pins_changed [llength $spare_sinks]
figure dead_cells_tied    [llength $spare_dead]
figure nets_removed       [sweep_touched_nets]

dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
figure nets_touched [dict size $touched_nets]
write_def $folder/patched.def

# ---------------------------------------------------------------- routing
# Every other net is held as special wiring, so only the touched nets are
# routed, and only on the layers that the change may use.
figure nets_held [hold_wires $touched_nets]
set_routing_layers -signal $spare_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $spare_route_layers -] bottom_layer top_layer

# Where the router cannot close beside held wires, the held nets that it
# names are released and every touched net is routed again, in a few
# rounds at most.
for {set round 1} {$round <= $spare_route_rounds} {incr round} {
  if {$round > 1} {
    dict for {name net} $touched_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  file delete $folder/drc.rpt
  timed global_route_$round {
    global_route -allow_congestion -congestion_report_file $folder/congestion_$round.rpt
  }
  # A later round also draws the router's choices anew.
  set seed [expr {$round > 1 ? [list -or_seed $round] : {}}]
  timed detailed_route_$round {
    detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -verbose 1 {*}$seed
  }
  set violations [count_violations $folder/drc.rpt]
  figure drc_violations_$round $violations
  if {$violations == 0 || $round == $spare_route_rounds} {
    break
  }
  set released [release_held_nets $folder/drc.rpt]
  figure nets_released_$round [llength $released]
  if {[llength $released] == 0} {
    break
  }
}
figure nets_rerouted [dict size $touched_nets]
write_touched_nets $folder/touched_nets.txt
drop_held_wires
write_def $folder/routed.def
figure drc_violations $violations
finish_stage

if {$violations > 0} {
  error "$violations routing violations on the touched nets, see $folder/drc.rpt"
}
