# ============================================================================
# patch.tcl : functional netlist patch on a routed database
# ============================================================================

# ---------------------------------------------------------------- references
# A reference from scripts/functional_patch.py names the net that a pin
# takes: a new net, the net of an existing driver pin, the Q of a new
# register, a clock tree below a driver pin, or a new tie cell.
# The database keeps the brackets of flattened names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc pin_net {inst_name pin} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [block] [db_name "${inst_name}_$pin"]]
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

proc tie_cell {level} {
  set name "eco_tie_[incr ::patch_tie_count]"
  set master [[ord::get_db] findMaster [expr {$level eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set inst [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  [$inst findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
  lappend ::patch_new_insts $inst
  return $net
}

# Clock pins stay unconnected until the flops are placed, because they
# join the leaf of their tree that is nearest.
proc reference_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    net   { return [new_net $name] }
    drv   { return [pin_net $name $pin] }
    new   { return [pin_net $name $pin] }
    tie   { return [tie_cell $name] }
    clock { return "" }
  }
  error "patch: unknown reference $reference"
}

# ---------------------------------------------------------------- tree taps
proc is_tap_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Nets below a driver pin through buffers, the driver's own net first.
proc buffer_tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tap_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc distance_to {inst x y} {
  lassign [inst_centre $inst] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# True when every load of the net is a flop's clock pin.
proc clocks_flops_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK"
        || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]])} {
      return 0
    }
  }
  return 1
}

# The net of a tree whose nearest load lies closest to the point. With
# sinks_only, only leaves that clock flops alone and hold fewer loads than
# the fanout limit count. Leaves of clock gates and macros are clocked
# earlier by design and are left out.
proc nearest_tree_net {root x y sinks_only} {
  set best ""
  set best_distance ""
  foreach net [buffer_tree_nets $root] {
    if {$sinks_only && ([llength [$net getITerms]] - 1 >= $::clock_fanout || ![clocks_flops_only $net])} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_tap_buffer $inst] || [lsearch -exact $::patch_new_insts $inst] >= 0} {
        continue
      }
      if {$sinks_only && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set distance [distance_to $inst $x $y]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "" && !$sinks_only} {
    set best $root
  }
  return $best
}

# ---------------------------------------------------------------- touched nets
# Signal nets on a pin of the given cells, and the given nets that still
# exist, as a dictionary.
proc touched_nets {insts nets} {
  set touched {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  foreach net $nets {
    if {![catch {$net getName}]} {
      dict set touched $net 1
    }
  }
  return $touched
}

# A leaf buffer of its own for a flop whose clock tree has no leaf with
# room. It hangs on a net of the tree that still has room and drives leaf
# buffers, whose master it copies, so that the flop sits at the depth of
# its neighbours. A net driven by a tree buffer is taken before the clock
# gate's own output, since the gate is a weak driver and every sink below
# it would see the load, and then the one whose driver lies nearest.
proc new_clock_leaf {root x y} {
  set best ""
  foreach net [buffer_tree_nets $root] {
    if {[llength [$net getITerms]] - 1 >= $::clock_fanout} {
      continue
    }
    set master ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tap_buffer [$iterm getInst]]} {
        set master [[[$iterm getInst] getMaster] getName]
      }
    }
    if {$master eq ""} {
      continue
    }
    set driver [[driver_iterm $net] getInst]
    set rank [expr {[is_tap_buffer $driver] ? 0 : 1}]
    set distance [distance_to $driver $x $y]
    if {$best eq "" || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $distance < [lindex $best 1])} {
      set best [list $rank $distance $net $master]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best rank distance parent master
  set name "eco_clock_buffer_[incr ::patch_clock_buffers]"
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set leaf [odb::dbNet_create [block] ${name}_net]
  $leaf setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leaf
    }
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  lappend ::patch_new_insts $buffer
  return $leaf
}

# ---------------------------------------------------------------- dead logic
# Cells whose outputs load nothing but antenna diodes go, with their
# diodes and nets, until no cell is left dead. Registers, macros, pads and
# clock gates stay.
proc sweep_dead_cells {nets} {
  set removed {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[catch {$net getName}]} {
        continue
      }
      set driver ""
      set loads 0
      set diodes {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[[$inst getMaster] getName] eq $::antenna_cell} {
          lappend diodes $inst
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_(s?df|dl[^y]|s?lgcp|IOPad)} $master] || ![string match sg13g2_* $master]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      lappend removed "[$driver getName] $master"
      foreach diode $diodes {
        lappend removed "[$diode getName] [[$diode getMaster] getName]"
        odb::dbInst_destroy $diode
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    set nets $next
  }
  return $removed
}

# ---------------------------------------------------------------- placement seeds
# Each new cell starts at the mean of the cells that it connects to, with
# new neighbours taken at their last mean, and the detailed placer then
# finds free sites nearby. Nets of more than max_pins pins pull nothing.
proc seed_positions {insts max_pins rounds} {
  set new {}
  foreach inst $insts {
    dict set new $inst 1
  }
  lassign [core_rect] cx0 cy0 cx1 cy1
  set centre [list [dbu [expr {($cx0 + $cx1) / 2}]] [dbu [expr {($cy0 + $cy1) / 2}]]]
  foreach inst $insts {
    dict set position $inst $centre
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $max_pins} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $new $neighbour]} {
            if {$round == 0} {
              continue
            }
            lassign [dict get $position $neighbour] x y
          } else {
            lassign [inst_centre $neighbour] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set position $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
  foreach inst $insts {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Start cells keep their sites while the new ones are legalized.
proc place_new_cells {insts} {
  set held {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $insts $inst] < 0 && [$inst getPlacementStatus] ni {NONE UNPLACED LOCKED FIRM}} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

# ---------------------------------------------------------------- scan chains
# The cell that a flop's clock comes from, through buffers, inverters and
# clock gates, with the count of inverters on the way modulo 2.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return "[$net getName] $inverted"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[is_inverter_master $master]} {
      set inverted [expr {!$inverted}]
      set iterm [input_iterm $cell]
    } elseif {[is_buffer_master $master]} {
      set iterm [input_iterm $cell]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      return "[$cell getName] $inverted"
    }
  }
}

proc read_scan_chains {path} {
  set chains {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
      set current $index
      dict set chains $current {}
    } elseif {[string trim $line] ne ""} {
      set name [string map {\\[ [ \\] ]} [string trim $line]]
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        error "scan chain $current: no flop $name in the start database"
      }
      dict lappend chains $current $inst
    }
  }
  close $handle
  return $chains
}

# Each new flop goes in behind the nearest rising-edge flop of a chain that
# still has room, nearest pair first. No chain may grow beyond the shortest
# start chain by more than the given fraction. The last flop of a chain
# drives its scan-out pad and keeps its place.
proc insert_scan_flops {chains flops spread} {
  set shortest ""
  dict for {index chain} $chains {
    if {$shortest eq "" || [llength $chain] < $shortest} {
      set shortest [llength $chain]
    }
  }
  set longest [expr {int(floor($shortest * (1.0 + $spread)))}]
  set room {}
  dict for {index chain} $chains {
    dict set room $index [expr {$longest - [llength $chain]}]
  }

  # For each new flop and chain, the nearest flop whose successor shares
  # the new flop's clock root and edge, so that the new link is timed like
  # the one that it splits.
  set pairs {}
  dict for {index chain} $chains {
    set roots {}
    foreach inst $chain {
      lappend roots [clock_root $inst]
    }
    foreach flop $flops {
      set root [clock_root $flop]
      set candidates {}
      for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        if {[lindex $roots $position] eq $root && [lindex $roots [expr {$position + 1}]] eq $root} {
          set inst [lindex $chain $position]
          lappend candidates $inst [inst_centre $inst]
        }
      }
      lassign [inst_centre $flop] x y
      set best ""
      foreach {inst centre} $candidates {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $inst]
        }
      }
      if {$best ne ""} {
        lappend pairs [list [lindex $best 0] $flop $index [lindex $best 1]]
      }
    }
  }

  set placed {}
  set done {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance flop index ahead
    if {[dict exists $done $flop] || [dict get $room $index] <= 0} {
      continue
    }
    set chain [dict get $chains $index]
    set position [expr {[lsearch -exact $chain $ahead] + 1}]
    set behind [lindex $chain $position]
    [$flop findITerm SCD] connect [scan_net $ahead]
    set next_in [$behind findITerm SCD]
    $next_in disconnect
    $next_in connect [scan_net $flop]
    dict set chains $index [linsert $chain $position $flop]
    dict incr room $index -1
    dict set done $flop 1
    lappend placed [list [$flop getName] $index [$ahead getName] [microns $distance]]
  }
  if {[dict size $done] != [llength $flops]} {
    error "scan: [expr {[llength $flops] - [dict size $done]}] new flops found no chain with room"
  }
  return [list $chains $placed]
}
