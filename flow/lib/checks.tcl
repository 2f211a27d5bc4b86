# ============================================================================
# checks.tcl : legality and connection checks of the stages
# ============================================================================

# ---------------------------------------------------------------- macro pins
# Edge of the master that holds its signal pins, in R0.
proc master_pin_edge {master} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set sides {south 0 north 0 west 0 east 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list south $centre_y north [expr {$height - $centre_y}] \
                        west $centre_x east [expr {$width - $centre_x}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
}

# Where an R0 edge ends up under a DEF orientation.
proc oriented_edge {edge orientation} {
  set turns {
    R0    {south south north north west west east east}
    MX    {south north north south west west east east}
    MY    {south south north north west east east west}
    R180  {south north north south west east east west}
    R90   {south east north west west south east north}
    R270  {south west north east west north east south}
    MXR90 {south west north east west south east north}
    MYR90 {south east north west west north east south}
  }
  return [dict get [dict get $turns $orientation] $edge]
}

# ---------------------------------------------------------------- macro legality
# Every macro placed and fixed, inside the core, on the site and row grid
# and the manufacturing grid, apart from the others, and turned as the
# macro table says.
proc check_macros {} {
  set faults 0
  set block [block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set site_width 0
  set row_height 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    break
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "MACRO-FAULT $name is [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "MACRO-FAULT $name at [rect_microns $box] lies outside the core [rect_microns $core]"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "MACRO-FAULT $name at [rect_microns $box] is off the manufacturing grid"
      incr faults
    }
    if {$site_width > 0 && (([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0)} {
      puts "MACRO-FAULT $name at [rect_microns $box] is off the site and row grid"
      incr faults
    }
  }

  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "MACRO-FAULT [$first getName] overlaps [$second getName]"
        incr faults
      }
    }
  }

  foreach {role pattern master orientation} $::macro_table {
    set inst [find_macro $pattern $master]
    if {[$inst getOrient] ne $orientation} {
      puts "MACRO-FAULT [$inst getName] is [$inst getOrient], where the macro table asks $orientation"
      incr faults
    }
  }

  puts "macro check: [llength $macros] macros, $faults faults"
  return $faults
}

# ---------------------------------------------------------------- supplies
# Supply pins of every instance, pads and fillers included, that are on no
# net after global_connect.
proc count_open_supply_pins {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "SUPPLY-FAULT [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
        incr open
      }
    }
  }
  return $open
}

# ---------------------------------------------------------------- TM2.bR
# TopMetal2 lines wider than the kit's limit keep the wide spacing to any
# line beside them over more than the parallel run length. Shapes of one
# net that touch count as one line.
proc check_wide_topmetal2 {layer_name wide spacing parallel} {
  set shapes {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set wide_dbu [dbu $wide]
  set spacing_dbu [dbu $spacing]
  set parallel_dbu [dbu $parallel]
  set faults 0
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
    set wide_a [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_dbu}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
      set wide_b [expr {min($bx1 - $bx0, $by1 - $by0) > $wide_dbu}]
      if {!$wide_a && !$wide_b} {
        continue
      }
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$net_a eq $net_b && $gap_x <= 0 && $gap_y <= 0} {
        continue
      }
      if {$gap_y > 0 && $gap_x < 0 && -$gap_x > $parallel_dbu && $gap_y < $spacing_dbu} {
        set run [expr {-$gap_x}]
        set gap $gap_y
      } elseif {$gap_x > 0 && $gap_y < 0 && -$gap_y > $parallel_dbu && $gap_x < $spacing_dbu} {
        set run [expr {-$gap_y}]
        set gap $gap_x
      } else {
        continue
      }
      if {$faults < 10} {
        puts [format "TM2-FAULT %s and %s: %.2f um apart over %.1f um" $net_a $net_b [microns $gap] [microns $run]]
      }
      incr faults
    }
  }
  puts "TopMetal2 wide spacing: [llength $shapes] shapes, $faults faults"
  return $faults
}
