# ============================================================================
# spare_eco.tcl : spare rewiring and held wires of a metal-only ECO
# ============================================================================

# ---------------------------------------------------------------- references
# A reference of scripts/spare_patch.py names the net that a pin takes: the
# net on an existing driver pin, a new net, or the net of a spare tie.
# Every reference is resolved before the first pin moves, since a driver
# named by one may leave its net later.
proc spare_net {reference} {
  if {[dict exists $::spare_nets $reference]} {
    return [dict get $::spare_nets $reference]
  }
  lassign $reference kind name pin
  switch -- $kind {
    drv {
      set net [pin_net_of $name $pin]
    }
    net {
      set net [odb::dbNet_create [block] $name]
    }
    tie {
      set net [pin_net_of $name L_LO]
    }
    default {
      error "spare: unknown reference $reference"
    }
  }
  dict set ::spare_nets $reference $net
  return $net
}

proc find_instance {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "spare: no instance $name in the base layout"
  }
  return $inst
}

proc pin_net_of {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare: $name pin $pin is on no net"
  }
  return [$iterm getNet]
}

# ---------------------------------------------------------------- pin moves
# Every net that gains or loses a pin is touched, and only touched nets
# lose their wires.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    dict set ::touched_nets [$old getName] $old
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
    dict set ::touched_nets [$net getName] $net
  }
}

# A touched net that drives nothing any more loses its antenna diodes,
# and a net left with no pin goes.
proc sweep_touched_nets {} {
  set removed 0
  dict for {name net} $::touched_nets {
    set loads 0
    set driver 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver 1
      } elseif {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
        lappend diodes $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm $diodes {
        $iterm disconnect
      }
      if {!$driver} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict unset ::touched_nets $name
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return $removed
}

# ---------------------------------------------------------------- held wires
# A held net becomes special, with each shape of its wire as a special box,
# so that the router sees it as fixed metal and leaves it exactly where it
# is. Returns the count of held nets.
proc hold_wires {touched} {
  set count 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr count
  }
  return $count
}

# Held nets that the router names in a violation lose their held wires and
# are routed again with the touched nets. Where a violation names no held
# net, as against a cell's own pin, the held nets with metal within a
# micron of it are released instead, so that the router finds room.
proc release_held_nets {report} {
  set names {}
  set boxes {}
  set held {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
      set held {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [[block] findNet $name]
          if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend held $name
          }
        }
      }
      lappend names {*}$held
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      if {[llength $held] == 0} {
        lappend boxes [list [dbu [expr {$x0 - 1.0}]] [dbu [expr {$y0 - 1.0}]] [dbu [expr {$x1 + 1.0}]] [dbu [expr {$y1 + 1.0}]]]
      }
    }
  }
  close $handle
  if {[llength $boxes] > 0} {
    foreach net [[block] getNets] {
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
              lappend names [$net getName]
            }
          }
        }
      }
    }
  }
  set released [lsort -unique $names]
  foreach name $released {
    set net [[block] findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    $net clearSpecial
    dict set ::touched_nets $name $net
  }
  return $released
}

# The held wires leave the scratch layout before its DEF is written, since
# the router's patches can be odd in both directions, which DEF's special
# wiring cannot say. Only the touched nets are read from that DEF.
proc drop_held_wires {} {
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# ---------------------------------------------------------------- router report
proc count_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $handle
  }
  return $violations
}

# ---------------------------------------------------------------- timing of the change
# Worst slack of the paths through the outputs of the given cells, and of
# the paths that end at the inputs of those that are registers, as max
# (setup) or min (hold), over the scenes of one mode or over every scene.
proc slack_through_cells {names side {mode ""}} {
  set pins {}
  set ends {}
  foreach name $names {
    set inst [find_instance $name]
    set register [expr {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        lappend pins $pin
      } elseif {$register && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend ends $pin
      }
    }
  }
  set scenes [expr {$mode eq "" ? [list {}] : [lmap scene [get_scenes -modes $mode] {list -scenes [get_name $scene]}]}]
  set slacks {}
  foreach scene $scenes {
    set paths {}
    if {[llength $pins]} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack {*}$scene]
    }
    if {[llength $ends]} {
      lappend paths {*}[find_timing_paths -to $ends -path_delay $side -group_path_count 1 -sort_by_slack {*}$scene]
    }
    foreach path $paths {
      lappend slacks [get_property $path slack]
    }
  }
  if {[llength $slacks] == 0} {
    return unconstrained
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# ---------------------------------------------------------------- spare list
# The base's spare list, with the pins as the change leaves them, and the
# cells that the change left dead as new spares at its end, in the same
# form.
proc write_spares_after {path dead} {
  write_spare_list $path
  set handle [open $path a]
  foreach name $dead {
    set inst [find_instance $name]
    lassign [rect_microns [$inst getBBox]] x0 y0 x1 y1
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
      }
    }
    puts $handle [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [join $pins " "]]
  }
  close $handle
}

# ---------------------------------------------------------------- touched nets
proc write_touched_nets {path} {
  set handle [open $path w]
  foreach name [lsort [dict keys $::touched_nets]] {
    puts $handle $name
  }
  close $handle
}
