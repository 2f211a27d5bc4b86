# ============================================================================
# eco.tcl : change counts of an ECO pass on the routed layout
# ============================================================================

# ---------------------------------------------------------------- snapshot
# Master, location and orientation of every core cell but the fillers, and
# the length and shape count of every signal net's wires.
proc eco_snapshot {} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {[is_core_cell $inst] && [[$inst getMaster] getName] ni $::filler_masters} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  set wires {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire count]"}]
  }
  return [list $cells $wires]
}

# ---------------------------------------------------------------- changes
# Cells added, removed, resized and moved, and nets whose wires changed,
# between two snapshots. Counts go to the figures, names to the report.
proc report_eco_changes {pass before after path} {
  lassign $before cells_before wires_before
  lassign $after cells_after wires_after
  set changes {added {} removed {} resized {} moved {} rerouted {}}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict lappend changes added "$name [lindex $state 0]"
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[lindex $state 0] ne $master} {
      dict lappend changes resized "$name $master -> [lindex $state 0]"
    }
    if {[lrange $state 1 2] ne [list $location $orient]} {
      dict lappend changes moved "$name [lmap value $location {microns $value}] -> [lmap value [lindex $state 1] {microns $value}]"
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict lappend changes removed "$name [lindex $state 0]"
    }
  }
  dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
      dict lappend changes rerouted $name
    }
  }

  set handle [open $path a]
  puts $handle "pass $pass"
  dict for {kind names} $changes {
    puts $handle [format "  %-9s %6d" $kind [llength $names]]
    figure eco_${pass}_$kind [llength $names]
  }
  dict for {kind names} $changes {
    foreach name $names {
      puts $handle "  $kind $name"
    }
  }
  puts $handle ""
  close $handle
}

# ---------------------------------------------------------------- electrical
# Slew and load violations at core cells, as the timer reports them. Pins
# of pads and SRAMs are not counted: the output pads' limits lie below any
# board load, and the 64x64 SRAM's Liberty gives A_DOUT a load limit that
# no cell meets.
proc electrical_violations {report} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)/\S+\s.*\(VIOLATED\)} $line -> name]} {
      set inst [[block] findInst $name]
      if {$inst ne "NULL" && [is_core_cell $inst]} {
        incr count
      }
    }
  }
  close $handle
  return $count
}
