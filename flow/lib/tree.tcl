# ============================================================================
# tree.tcl : SRAM clock taps and registers hung higher in the tree
# ============================================================================

# ---------------------------------------------------------------- idle buffers
# Removes the tree buffers that a move has left without loads, upwards.
proc remove_idle_buffers {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer_master [[$buffer getMaster] getName]]} {
      return
    }
    set upper [[input_iterm $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

# ---------------------------------------------------------------- SRAM clock pins
# Clock pins of an SRAM that a net reaches.
proc macro_clock_iterms {macro} {
  set iterms {}
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Leaf buffers that drive nothing but clock pins of the macro.
proc macro_leaves {macro} {
  set leaves {}
  foreach iterm [macro_clock_iterms $macro] {
    set net [$iterm getNet]
    set buffer [[driver_iterm $net] getInst]
    if {![is_buffer_master [[$buffer getMaster] getName]]} {
      continue
    }
    set own 1
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [$load getInst] ne $macro} {
        set own 0
      }
    }
    if {$own && $buffer ni $leaves} {
      lappend leaves $buffer
    }
  }
  return $leaves
}

# Hangs the loads of each leaf on the net above it and removes the leaf.
# Returns 0, and changes nothing, where a net above has no room.
proc bypass_leaves {leaves} {
  set groups {}
  foreach buffer $leaves {
    set upper [[input_iterm $buffer] getNet]
    set loads {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isOutputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    if {[llength [$upper getITerms]] - 2 + [llength $loads] > $::clock_fanout} {
      return 0
    }
    lappend groups $buffer $loads
  }
  foreach {buffer loads} $groups {
    set upper [[input_iterm $buffer] getNet]
    set leaf_net [[lindex $loads 0] getNet]
    foreach load $loads {
      $load disconnect
      $load connect $upper
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
  }
  return 1
}

# Margin of the macro's lead inside 0 to macro_clock_lead.
proc lead_margin {name} {
  estimate_parasitics -placement
  lassign [macro_clock_lead $name] lead_min lead_max
  return [expr {min($lead_min, $::macro_clock_lead - $lead_max)}]
}

# Each SRAM clock pin is tried on a leaf buffer of its own at every size of
# clock buffer, and straight on the net above. The choice that keeps the
# macro furthest inside its lead over all registers that capture the read
# data stays, and is returned by role.
proc choose_macro_taps {macro_table} {
  set choices {}
  foreach {role pattern master orientation} $macro_table {
    set macro [find_macro $pattern $master]
    set name [$macro getName]
    set margins {}
    set leaves [macro_leaves $macro]
    if {[llength $leaves] > 0 && ![bypass_leaves $leaves]} {
      foreach cell $::clock_buffers {
        foreach buffer $leaves {
          replace_cell [get_cells [$buffer getName]] $cell
        }
        lappend margins $cell [lead_margin $name]
      }
    } else {
      lappend margins bypass [lead_margin $name]
      set leaves {}
      foreach iterm [macro_clock_iterms $macro] {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        lappend leaves [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins $pin \
          -buffer_name ${role}_clock -net_name ${role}_clock]
      }
      set leaves [lmap leaf $leaves {[block] findInst [get_full_name $leaf]}]
      foreach cell $::clock_buffers {
        foreach buffer $leaves {
          replace_cell [get_cells [$buffer getName]] $cell
        }
        lappend margins $cell [lead_margin $name]
      }
    }
    set best [lindex [lsort -real -decreasing -stride 2 -index 1 $margins] 0]
    if {$best eq "bypass"} {
      bypass_leaves $leaves
    } else {
      foreach buffer $leaves {
        replace_cell [get_cells [$buffer getName]] $best
      }
    }
    dict set choices $role $best
  }
  return $choices
}

# Capture registers behind a clock gate of their own can still lead the
# macro on its tap. Their gate's branch then gets one more buffer level, of
# the size that centres the lead, at most twice. Returns the capture
# buffers' cells by role.
proc deepen_capture_leads {macro_table} {
  set choices {}
  foreach {role pattern master orientation} $macro_table {
    set name [[find_macro $pattern $master] getName]
    set cells {}
    for {set level 1} {$level <= 2 && [lead_shortfall $name] > 0} {incr level} {
      set buffers [deepen_capture_branches $name $role$level]
      if {[llength $buffers] == 0} {
        break
      }
      set margins {}
      foreach cell $::clock_buffers {
        foreach buffer $buffers {
          replace_cell [get_cells [$buffer getName]] $cell
        }
        lappend margins $cell [lead_margin $name]
      }
      set cell [lindex [lsort -real -decreasing -stride 2 -index 1 $margins] 0]
      foreach buffer $buffers {
        replace_cell [get_cells [$buffer getName]] $cell
      }
      lappend cells $cell
    }
    dict set choices $role [expr {[llength $cells] ? [join $cells +] : "none"}]
  }
  return $choices
}

# How far the earliest capture register misses the guard behind the macro.
proc lead_shortfall {name} {
  estimate_parasitics -placement
  return [expr {$::macro_lead_guard - [lindex [macro_clock_lead $name] 0]}]
}

# Puts a buffer at the output of every clock gate whose branch clocks a
# register that captures the macro's read data, so that the whole branch
# arrives later. Returns the new buffers.
proc deepen_capture_branches {name tag} {
  set gates {}
  foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set register [[block] findInst [get_full_name [get_cells -of_objects $clock_pin]]]
    set source [tree_source [[$register findITerm CLK] getNet]]
    if {[string match $::clock_gate_master [[$source getMaster] getName]] && $source ni $gates} {
      lappend gates $source
    }
  }
  set buffers {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -net [get_nets [$net getName]] \
      -buffer_name capture_clock_$tag -net_name capture_clock_$tag]
    lappend buffers [[block] findInst [get_full_name $buffer]]
  }
  return $buffers
}

# Registers that capture an SRAM's read data and trail its clock pin by
# more than the limit move to a net of the tree nearby whose arrival lies
# between the floor and the limit behind the SRAM, the nearest to the
# middle of that window, with room for one more load. Times come from the
# parasitics in hand. Returns how many moved.
proc retap_capture_registers {macro_table limit floor radius} {
  set edges [clock_edges]
  set late {}
  foreach {role pattern master orientation} $macro_table {
    set name [[find_macro $pattern $master] getName]
    set macro_arrival [late_latency [get_pins $name/A_CLK] $edges]
    foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
      if {[llength $clock_pin] == 1 && [late_latency $clock_pin $edges] - $macro_arrival > $limit} {
        lappend late [get_full_name $clock_pin] [expr {$macro_arrival + $floor}] [expr {$macro_arrival + $limit}]
      }
    }
  }
  set moved 0
  foreach {pin low high} $late {
    incr moved [retap_clock_pin $pin $low $high $radius $edges]
  }
  return $moved
}

# The first cell above a net, through buffers, that is no buffer: the
# clock gate, inverter, clock mux or pad whose clock the net carries.
proc tree_source {net} {
  while {true} {
    set driver [[driver_iterm $net] getInst]
    if {![is_buffer_master [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[input_iterm $driver] getNet]
  }
}

# A register moves only to a net of the same branch, below the same gate
# or inverter, so that it keeps its clock. A net is as far away as its
# driver or its nearest load.
proc retap_clock_pin {pin low high radius edges} {
  set register [[block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set iterm [$register findITerm CLK]
  set own_net [$iterm getNet]
  set source [tree_source $own_net]
  lassign [inst_centre $register] x y
  set reach [dbu $radius]
  set middle [expr {($low + $high) / 2.0}]
  set best NULL
  set best_error 1e9
  foreach buffer [[block] getInsts] {
    if {![is_buffer_master [[$buffer getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
    if {$net eq "NULL" || $net eq $own_net || [llength [$net getITerms]] - 1 >= $::clock_fanout} {
      continue
    }
    set near 0
    set load NULL
    foreach member [$net getITerms] {
      lassign [inst_centre [$member getInst]] mx my
      if {abs($mx - $x) + abs($my - $y) <= $reach} {
        set near 1
      }
      if {![$member isOutputSignal]} {
        set load $member
      }
    }
    if {!$near || $load eq "NULL" || [tree_source $net] ne $source} {
      continue
    }
    set arrival [late_latency [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] $edges]
    if {$arrival eq "" || $arrival < $low || $arrival > $high} {
      continue
    }
    if {abs($arrival - $middle) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $middle)}]
    }
  }
  if {$best eq "NULL"} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  foreach net [list $own_net $best] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  remove_idle_buffers $own_net
  return 1
}

# ---------------------------------------------------------------- registers at ports
# Hangs a register on the first net of a tree buffer above it that is at
# least the lead ahead and has room for one more load, or else on the
# highest such net. A register behind an inverter of the tree moves with
# its inverter. Nets that a gate or a clock mux drives take no more loads.
proc lift_clock_pin {pin lead} {
  set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_name $pin]]
  set driver [[driver_iterm [$iterm getNet]] getInst]
  if {[is_inverter_master [[$driver getMaster] getName]]} {
    set iterm [input_iterm $driver]
  }
  set edges [clock_edges]
  set arrival [late_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $edges]
  set net [$iterm getNet]
  set highest NULL
  while {true} {
    set buffer [[driver_iterm $net] getInst]
    if {![is_buffer_master [[$buffer getMaster] getName]]} {
      break
    }
    set input [input_iterm $buffer]
    set net [$input getNet]
    set driver [[driver_iterm $net] getInst]
    if {![is_buffer_master [[$driver getMaster] getName]]} {
      break
    }
    if {[llength [$net getITerms]] - 1 >= $::clock_fanout} {
      continue
    }
    set highest $net
    if {$arrival - [late_latency [get_pins [$buffer getName]/[[$input getMTerm] getName]] $edges] >= $lead} {
      break
    }
  }
  if {$highest eq "NULL"} {
    return 0
  }
  set own_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $highest
  remove_idle_buffers $own_net
  return 1
}

# Mean late arrival over the registers of a clock, at the slow corner.
proc mean_latency {clock edges} {
  set sum 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock $clock -clock_pins -edge_triggered]] {
    foreach row [pin_latencies $pin slow $edges] {
      if {[lindex $row 0] eq $clock} {
        set sum [expr {$sum + [lindex $row 3]}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}
