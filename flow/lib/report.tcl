# ============================================================================
# report.tcl : density, timing and clock tree figures of a stage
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

# Worst setup and hold slack of the functional mode and of the test modes,
# and the total negative slack over all of them, as figures with the prefix.
proc report_mode_slacks {prefix} {
  if {$prefix ne ""} {
    append prefix _
  }
  set test_setup [tcl::mathfunc::min {*}[lmap mode $::test_modes {mode_slack $mode max}]]
  set test_hold  [tcl::mathfunc::min {*}[lmap mode $::test_modes {mode_slack $mode min}]]
  figure ${prefix}wns_ns           [format %.3f [mode_slack func max]]
  figure ${prefix}hold_wns_ns      [format %.3f [mode_slack func min]]
  figure ${prefix}test_wns_ns      [format %.3f $test_setup]
  figure ${prefix}test_hold_wns_ns [format %.3f $test_hold]
  figure ${prefix}tns_ns           [format %.3f [sta::total_negative_slack -max]]
  figure ${prefix}hold_tns_ns      [format %.3f [sta::total_negative_slack -min]]
}

# ---------------------------------------------------------------- clock trees
# Names of the clock pins of the registers that launch onto the given
# output ports.
proc port_register_clock_pins {ports} {
  set pins {}
  foreach start [get_fanin -to [get_ports $ports] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend pins [get_full_name $start]
    }
  }
  return $pins
}

# Source edge times of every clock, as {rise fall} in the session's unit.
proc clock_edges {} {
  set edges {}
  foreach clock [all_clocks] {
    set unit [expr {[get_property $clock period] / [$clock period]}]
    dict set edges [get_name $clock] [lmap time [$clock waveform] {expr {$time * $unit}}]
  }
  return $edges
}

# Arrival of the rising edge at a pin in one scene, less the time of the
# source edge, as {clock falling early late} for each clock edge that
# reaches it. Every register of the kit takes the rising edge at its pin.
proc pin_latencies {pin scene edges} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  set result {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
      set falling [expr {$edge eq "v"}]
      set time [lindex [dict get $edges $clock] $falling]
      lappend result [list $clock $falling [expr {$early - $time}] [expr {$late - $time}]]
    }
  }
  return $result
}

# Arrival at every register clock pin as {pin late early} by group, the late
# one from the slow corner and the early one from the fast corner, each with
# its derate. A group is a clock's rising-edge registers, its falling-edge
# ones (suffix fall), its SRAMs (suffix sram) or the registers named in
# ahead (suffix ahead). The last two are clocked ahead on purpose.
#
# A test mode's scenes carry its name ahead of the corner (shift_slow), and
# the mode must be the current one, so that its clocks are found.
proc clock_arrivals {ahead {mode ""}} {
  set scene_prefix [expr {$mode eq "" ? "" : "${mode}_"}]
  set edges [clock_edges]
  set result {}
  foreach pin [get_pins [all_registers -clock_pins -edge_triggered]] {
    set name [get_full_name $pin]
    set macro [is_macro [[block] findInst [get_full_name [get_cells -of_objects $pin]]]]
    set early {}
    foreach row [pin_latencies $pin ${scene_prefix}fast $edges] {
      lassign $row clock falling first
      dict set early $clock $falling $first
    }
    foreach row [pin_latencies $pin ${scene_prefix}slow $edges] {
      lassign $row clock falling first late
      set group $clock
      if {$macro} {
        append group _sram
      } elseif {$name in $ahead} {
        append group _ahead
      } elseif {$falling} {
        append group _fall
      }
      dict lappend result $group [list $name $late [dict get $early $clock $falling]]
    }
  }
  return $result
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clock of a group, without the suffix of the registers clocked apart.
proc group_clock {group} {
  regsub {_(sram|ahead|fall)$} $group "" clock
  return $clock
}

# Late arrival of a clock at a pin in a scene, from the first edge of that
# clock that reaches it.
proc clock_arrival_at {pin clock scene edges} {
  foreach row [pin_latencies $pin $scene $edges] {
    if {[lindex $row 0] eq $clock} {
      return [lindex $row 3]
    }
  }
  return ""
}

# Cells of the tree from the clock's source down to a register's clock
# pin, as {instance master x y arrival fanout}, with the clock's arrival
# at each cell's output. The walk goes up through the clock pin of a gate
# or divider, and through the input of a mux that carries the same clock,
# and ends at the clock's pad.
proc clock_tree_path {pin clock scene edges} {
  set inst [[block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set iterm [$inst findITerm [get_name [get_pins $pin]]]
  set rows {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [driver_iterm [$iterm getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set name [$cell getName]
    lassign [inst_centre $cell] x y
    set arrival [clock_arrival_at [get_pins $name/[[$driver getMTerm] getName]] $clock $scene $edges]
    set fanout [expr {[llength [[$driver getNet] getITerms]] - 1}]
    set rows [linsert $rows 0 [list $name [[$cell getMaster] getName] [microns $x] [microns $y] $arrival $fanout]]
    if {![is_core_cell $cell]} {
      break
    }
    set iterm [$cell findITerm CLK]
    if {$iterm ne "NULL"} {
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && [clock_arrival_at [get_pins $name/[[$input getMTerm] getName]] $clock $scene $edges] ne ""} {
        set iterm $input
        break
      }
    }
  }
  return $rows
}

# Insertion delay and skew of each group, then the offset of each group
# from the mean of its clock's plain registers, the paths through the tree
# to the earliest and the latest plain register of each clock, and the
# arrival at every pin. The skew of a plain group is the tree's own; the
# offsets of the other groups are designed. The figures of a test mode
# carry its name (clock_shift_clk_skew_ns).
proc report_clock_arrivals {ahead path {mode ""}} {
  set arrivals [clock_arrivals $ahead $mode]
  set scene_prefix [expr {$mode eq "" ? "" : "${mode}_"}]
  set figure_prefix [expr {$mode eq "" ? "clock_" : "clock_${mode}_"}]
  set handle [open $path w]
  puts $handle [format "%-14s %9s %10s %10s %8s %10s %10s %8s" group registers \
    late_first late_last skew early_first early_last skew]
  dict for {group rows} $arrivals {
    lassign [spread [lmap row $rows {lindex $row 1}]] late_first late_last
    lassign [spread [lmap row $rows {lindex $row 2}]] early_first early_last
    puts $handle [format "%-14s %9d %10.3f %10.3f %8.3f %10.3f %10.3f %8.3f" $group [llength $rows] \
      $late_first $late_last [expr {$late_last - $late_first}] \
      $early_first $early_last [expr {$early_last - $early_first}]]
    figure ${figure_prefix}${group}_insertion_ns [format "%.3f..%.3f" $late_first $late_last]
    figure ${figure_prefix}${group}_skew_ns [format "%.3f fast %.3f" [expr {$late_last - $late_first}] [expr {$early_last - $early_first}]]
  }

  puts $handle ""
  puts $handle [format "%-14s %-10s %10s %10s %10s %10s" group clock late_mean late_offset early_mean early_offset]
  dict for {group rows} $arrivals {
    set clock [group_clock $group]
    if {![dict exists $arrivals $clock]} {
      continue
    }
    set plain [dict get $arrivals $clock]
    set late  [mean_of [lmap row $rows {lindex $row 1}]]
    set early [mean_of [lmap row $rows {lindex $row 2}]]
    set late_offset  [expr {$late - [mean_of [lmap row $plain {lindex $row 1}]]}]
    set early_offset [expr {$early - [mean_of [lmap row $plain {lindex $row 2}]]}]
    puts $handle [format "%-14s %-10s %10.3f %10.3f %10.3f %10.3f" $group $clock $late $late_offset $early $early_offset]
    if {$group ne $clock} {
      figure ${figure_prefix}${group}_offset_ns [format "%.3f fast %.3f" $late_offset $early_offset]
    }
  }

  set edges [clock_edges]
  dict for {group rows} $arrivals {
    if {[group_clock $group] ne $group} {
      continue
    }
    set sorted [lsort -real -index 1 $rows]
    foreach {end row} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
      puts $handle ""
      puts $handle [format "%s %s register at the slow corner: %.3f ns at %s" $end $group [lindex $row 1] [lindex $row 0]]
      puts $handle [format "  %8s %6s %9s %9s  %-18s %s" arrival fanout x y master instance]
      foreach cell [clock_tree_path [lindex $row 0] $group ${scene_prefix}slow $edges] {
        lassign $cell name master x y arrival fanout
        if {$arrival ne ""} {
          set arrival [format %.3f $arrival]
        }
        puts $handle [format "  %8s %6d %9.1f %9.1f  %-18s %s" $arrival $fanout $x $y $master $name]
      }
    }
  }

  puts $handle ""
  puts $handle [format "%-14s %9s %9s  %s" group late early pin]
  dict for {group rows} $arrivals {
    foreach row [lsort -real -index 1 $rows] {
      lassign $row pin late early
      puts $handle [format "%-14s %9.3f %9.3f  %s" $group $late $early $pin]
    }
  }
  close $handle
}

# Late arrival at a pin from the first clock edge that reaches it, at the
# slow corner.
proc late_latency {pin edges} {
  return [lindex [pin_latencies $pin slow $edges] 0 3]
}

# How far an SRAM's clock pins (A_CLK for reads, A_BIST_CLK for BIST
# reads) lead the clock pins of the registers that capture its read data,
# in one scene: to the nearest and to the farthest of them.
proc macro_clock_lead {name {scene slow} {pins {A_CLK A_BIST_CLK}}} {
  set edges [clock_edges]
  set captures {}
  foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1} {
      lappend captures [lindex [pin_latencies $clock_pin $scene $edges] 0 3]
    }
  }
  if {[llength $captures] == 0} {
    error "no register captures the read data of $name"
  }
  set leads {}
  foreach pin $pins {
    set macro_arrival [lindex [pin_latencies [get_pins $name/$pin] $scene $edges] 0 3]
    foreach capture $captures {
      lappend leads [expr {$capture - $macro_arrival}]
    }
  }
  return [spread $leads]
}

# Counts the macros whose leads at the slow corner leave the window. The
# fast corner's leads are reported beside them.
proc report_macro_clock_leads {macro_table window path} {
  lassign $window low high
  set edges [clock_edges]
  set faults 0
  set handle [open $path w]
  puts $handle [format "%-8s %-32s %9s %9s %9s %9s %9s %9s" role macro A_CLK A_BIST_CLK \
    lead_min lead_max fast_min fast_max]
  foreach {role pattern master orientation} $macro_table {
    set name [[find_macro $pattern $master] getName]
    lassign [macro_clock_lead $name] lead_min lead_max
    lassign [macro_clock_lead $name fast] fast_min fast_max
    puts $handle [format "%-8s %-32s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $role $name \
      [late_latency [get_pins $name/A_CLK] $edges] [late_latency [get_pins $name/A_BIST_CLK] $edges] \
      $lead_min $lead_max $fast_min $fast_max]
    figure macro_clock_lead_$role [format "%.3f..%.3f fast %.3f..%.3f" $lead_min $lead_max $fast_min $fast_max]
    if {$lead_min < $low || $lead_max > $high} {
      incr faults
    }
  }
  close $handle
  return $faults
}

# ---------------------------------------------------------------- spare flops
# Hold slack at SCE of every spare flop in the shift mode, where scan_en
# toggles, at each corner. The spare gates hang on the clk tree, so the
# flops are timed, and a change that clocks one keeps this path as it is.
proc report_spare_enable_hold {pattern path} {
  set_mode shift
  set handle [open $path w]
  puts $handle [format "%-24s %10s %10s" flop slow_ns fast_ns]
  set worst {slow 1e9 fast 1e9}
  set count 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    set row [list $name]
    foreach corner {slow fast} {
      set paths [find_timing_paths -to [get_pins $name/SCE] -path_delay min -scenes shift_$corner]
      if {[llength $paths] == 0} {
        error "spare flop $name: SCE is not timed in shift_$corner"
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend row [format %.3f $slack]
      dict set worst $corner [expr {min([dict get $worst $corner], $slack)}]
    }
    puts $handle [format "%-24s %10s %10s" {*}$row]
    incr count
  }
  close $handle
  set_mode func
  if {$count == 0} {
    error "no spare flop matches $pattern"
  }
  figure spare_enable_hold_ns [format "%.3f fast %.3f, %d flops" [dict get $worst slow] [dict get $worst fast] $count]
}
