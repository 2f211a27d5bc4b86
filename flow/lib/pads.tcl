# ============================================================================
# pads.tcl : pad map reading and pad ring placement
# ============================================================================

# Rows of name, edge, order and cell. The order counts from 0 on a
# clockwise walk from the lower left corner: west edge south to north,
# north edge west to east, east edge north to south, south edge east to
# west.
proc read_pad_map {path} {
  set handle [open $path]
  set rows {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "name"} {
      continue
    }
    if {[llength $fields] != 4} {
      error "pad map line has [llength $fields] columns: $line"
    }
    lassign $fields name edge order cell
    if {$edge ni {north east south west}} {
      error "pad $name has no edge of the die: $edge"
    }
    lappend rows [list $name $edge $order $cell]
  }
  close $handle
  return $rows
}

# Rows of one edge in the order of rising x or y along it.
proc pad_rows_of_edge {rows edge} {
  set found {}
  foreach row $rows {
    if {[lindex $row 1] eq $edge} {
      lappend found $row
    }
  }
  set found [lsort -index 2 -integer $found]
  if {$edge in {east south}} {
    set found [lreverse $found]
  }
  return $found
}

# Port of a signal pad, named in the map by its port or by its pad
# instance (u_pad_<port>, u_pad_<bus>_<bit>).
proc pad_port {name} {
  if {[[block] findBTerm $name] ne "NULL"} {
    return $name
  }
  regsub {^u_pad_} $name {} stem
  foreach candidate [list $stem [regsub {_([0-9]+)$} $stem {[\1]}]] {
    if {[[block] findBTerm $candidate] ne "NULL"} {
      return $candidate
    }
  }
  error "pad map names $name, which is no port of the design"
}

# The pad instance of a port: the pad cell, of the given master where one
# is named, whose pad pin is on the port's net.
proc port_pad {port {master sg13g2_IOPad*}} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match $master [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      return $inst
    }
  }
  error "no $master on the net of port $port"
}

# Supply pads have no netlist instance. The floorplan creates them under
# their names in the map.
proc is_supply_master {master} {
  return [expr {$master in $::supply_masters}]
}

# Pads spread evenly along each edge, with whole-micron gaps so that the
# I/O fillers close them exactly.
proc pad_locations {count row_start row_length pad_width} {
  set free [expr {$row_length - $count * $pad_width}]
  set gap [expr {floor($free / ($count + 1))}]
  if {$gap < $::pad_gap_min} {
    error "edge of $row_length um holds $count pads with gaps of $gap um only"
  }
  set margin [expr {floor(($free - ($count - 1) * $gap) / 2.0)}]
  set locations {}
  for {set index 0} {$index < $count} {incr index} {
    lappend locations [expr {$row_start + $margin + $index * ($pad_width + $gap)}]
  }
  return $locations
}

# Each port gets one pin on the given layer, over the pad pin of its pad
# cell, in place of the pins on the bond pad. Signal ports then stay on the
# signal layers.
proc place_pad_terminals {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set placed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "pad" || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer || $placed} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          [$inst getTransform] apply $rect
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
          $bpin setPlacementStatus FIRM
          set placed 1
        }
      }
    }
    if {!$placed} {
      error "port [$bterm getName] has no pad pin on $layer_name"
    }
  }
}
