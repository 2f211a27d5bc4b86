# ============================================================================
# report.tcl : region density and timing figures of a placed stage
# ============================================================================

# ---------------------------------------------------------------- regions
proc write_regions {path regions} {
  set handle [open $path w]
  puts $handle "# name  x0 y0 x1 y1 (um, die coordinates)"
  foreach {name box} $regions {
    puts $handle [format "%-14s %s" $name [lmap value $box {format %.2f $value}]]
  }
  close $handle
}

proc read_regions {path} {
  set regions {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lappend regions [lindex $line 0] [lrange $line 1 4]
  }
  close $handle
  return $regions
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# Cell area over the row area of each region. A cell counts where its
# centre lies; partial blockages are not taken off the rows.
proc region_densities {regions} {
  set rows {}
  foreach row [[block] getRows] {
    lappend rows [rect_microns [$row getBBox]]
  }
  set result {}
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set row_area 0.0
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      set row_area [expr {$row_area + [overlap $x0 $x1 $rx0 $rx1] * [overlap $y0 $y1 $ry0 $ry1]}]
    }
    dict set result $name [list $row_area 0.0]
  }
  foreach inst [[block] getInsts] {
    if {![is_core_cell $inst]} {
      continue
    }
    lassign [rect_microns [$inst getBBox]] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2.0}]
    set y [expr {($cy0 + $cy1) / 2.0}]
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lassign [dict get $result $name] row_area cell_area
        dict set result $name [list $row_area [expr {$cell_area + [master_area $inst]}]]
        break
      }
    }
  }
  return $result
}

proc report_region_densities {regions path} {
  set handle [open $path w]
  puts $handle [format "%-14s %12s %12s %8s" region row_um2 cell_um2 density]
  dict for {name areas} [region_densities $regions] {
    lassign $areas row_area cell_area
    if {$row_area == 0} {
      puts $handle [format "%-14s %12s %12.0f %8s" $name "no rows" $cell_area -]
      continue
    }
    set density [expr {100.0 * $cell_area / $row_area}]
    puts $handle [format "%-14s %12.0f %12.0f %7.1f%%" $name $row_area $cell_area $density]
    figure density_${name}_pct [format %.1f $density]
  }
  close $handle
}

# ---------------------------------------------------------------- timing
proc worst_slack_through {pins} {
  set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return unconstrained
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

# Slack of each SRAM's read path, from A_DOUT into its capture register.
proc report_macro_reads {macro_table path} {
  set handle [open $path w]
  foreach {role pattern master orientation} $macro_table {
    set name [[find_macro $pattern $master] getName]
    set slack [worst_slack_through [get_pins $name/A_DOUT*]]
    puts $handle [format "%-8s %-32s %s" $role $name $slack]
    figure macro_read_slack_$role $slack
  }
  close $handle
}

# The worst setup paths over all path groups: a table, then each in full.
proc report_worst_paths {count path} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set keyed {}
  foreach path_end $ends {
    lappend keyed [list $path_end [get_property $path_end slack]]
  }
  set worst [lrange [lsort -real -index 1 $keyed] 0 [expr {$count - 1}]]

  set handle [open $path w]
  puts $handle [format "%9s  %-50s %s" slack startpoint endpoint]
  foreach item $worst {
    lassign $item path_end slack
    puts $handle [format "%9.3f  %-50s %s" $slack \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  puts $handle ""
  close $handle

  foreach item $worst {
    set endpoint [get_property [lindex $item 0] endpoint]
    report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $path
  }
}

# Delay of a cell's arc from its clock or data input to a rising output,
# from the delay calculator, at the late corner.
proc rise_arc_delay {cell} {
  set input  [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] > 1} {
    set input [get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  sta::redirect_string_begin
  report_dcalc -from $input -to $output -max
  set text [sta::redirect_string_end]
  set delay ""
  set rising 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ [\^v] -> \S+ ([\^v])$} $line -> edge]} {
      set rising [expr {$edge eq "^"}]
    }
    if {$rising && $delay eq "" && [regexp {^Delay = ([-0-9.]+)} $line -> delay]} {
      break
    }
  }
  if {$delay eq ""} {
    error "rise_arc_delay: no rising arc through [get_full_name $cell]"
  }
  return $delay
}
