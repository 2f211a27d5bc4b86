# ============================================================================
# tree.tcl : clock pins moved within the tree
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

# ---------------------------------------------------------------- SRAM capture registers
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

# Mean late arrival over the registers of a clock in one scene.
proc mean_latency {clock edges {scene slow}} {
  set sum 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock $clock -clock_pins -edge_triggered]] {
    foreach row [pin_latencies $pin $scene $edges] {
      if {[lindex $row 0] eq $clock} {
        set sum [expr {$sum + [lindex $row 3]}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

# ---------------------------------------------------------------- rising branches held back
# How far the latest of the pins trails the mean arrival of its clock, the
# worse of the slow and the fast corner.
proc trail_over_mean {pins clock edges} {
  estimate_parasitics -placement
  set worst -1e9
  foreach scene {slow fast} {
    set mean [mean_latency $clock $edges $scene]
    foreach pin $pins {
      set late [lindex [pin_latencies [get_pins $pin] $scene $edges] 0 3]
      set worst [expr {max($worst, $late - $mean)}]
    }
  }
  return $worst
}

# The falling-edge pins hang, through buffers, on inverters that share a
# tree net with the rising-edge branches of their clock. A buffer put ahead of those branches
# makes the rest of the clock arrive later, and so brings the falling-edge
# pins nearer its mean. Each size is tried, and the one that leaves the
# smallest trail stays. Returns {cell trail}, or {none trail} where the
# buffer does not help.
proc hold_back_rising_branches {pins clock sizes} {
  set edges [clock_edges]
  set inverters {}
  foreach pin $pins {
    set inst [[block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set driver [[driver_iterm [[$inst findITerm [get_name [get_pins $pin]]] getNet]] getInst]
    while {[is_buffer_master [[$driver getMaster] getName]]} {
      set driver [[driver_iterm [[input_iterm $driver] getNet]] getInst]
    }
    if {[is_inverter_master [[$driver getMaster] getName]] && $driver ni $inverters} {
      lappend inverters $driver
    }
  }
  if {[llength $inverters] == 0} {
    return [list none [trail_over_mean $pins $clock $edges]]
  }
  set shared [[input_iterm [lindex $inverters 0]] getNet]
  set loads {}
  foreach iterm [$shared getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $inverters} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set before [trail_over_mean $pins $clock $edges]
  if {[llength $loads] == 0} {
    return [list none $before]
  }
  set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $loads \
    -buffer_name ${clock}_rising_delay -net_name ${clock}_rising_delay]
  set name [get_full_name $buffer]
  set trails {}
  foreach cell $sizes {
    replace_cell [get_cells $name] $cell
    lappend trails $cell [trail_over_mean $pins $clock $edges]
  }
  lassign [lsort -real -increasing -stride 2 -index 1 $trails] best trail
  if {$trail >= $before} {
    set inst [[block] findInst $name]
    set held [[driver_iterm [[$inst findITerm X] getNet]] getNet]
    foreach iterm [$held getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $shared
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $held
    return [list none $before]
  }
  replace_cell [get_cells $name] $best
  return [list $best $trail]
}

# ---------------------------------------------------------------- forwarded clock phase
# How much later the forwarded clock rises at its port than the generated
# clock's edges say, after a byte changes at its own port, in one corner.
# The forwarded clock is a data output in the shift mode, timed from clk's
# falling edge; the byte is timed from its launch clock in func. Both
# arrivals count from their source edges, with the derates of either mode.
proc forward_lag {forward_port byte_port corner} {
  set byte {}
  foreach row [pin_latencies [get_ports $byte_port] $corner [clock_edges]] {
    lassign $row clock falling early late
    lappend byte $late
  }
  set_mode shift
  set forward {}
  foreach row [pin_latencies [get_ports $forward_port] shift_$corner [clock_edges]] {
    lassign $row clock falling early late
    if {$falling} {
      lappend forward $late
    }
  }
  set_mode func
  if {[llength $byte] == 0 || [llength $forward] == 0} {
    error "forward_lag: no arrival at $forward_port or $byte_port in $corner"
  }
  return [expr {[tcl::mathfunc::max {*}$forward] - [tcl::mathfunc::max {*}$byte]}]
}

# The register of the forwarded clock hangs, with its inverter, on the net
# of the tree above it that brings the larger lag of the slow and the fast
# corner nearest to 0. Returns {moved lag_slow lag_fast}.
proc phase_forward_clock {pin forward_port byte_port} {
  set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_name $pin]]
  set driver [[driver_iterm [$iterm getNet]] getInst]
  if {[is_inverter_master [[$driver getMaster] getName]]} {
    set iterm [input_iterm $driver]
  }
  set own_net [$iterm getNet]
  set candidates [list $own_net]
  set net $own_net
  while {true} {
    set buffer [[driver_iterm $net] getInst]
    if {![is_buffer_master [[$buffer getMaster] getName]]} {
      break
    }
    set net [[input_iterm $buffer] getNet]
    if {![is_buffer_master [[[[driver_iterm $net] getInst] getMaster] getName]]} {
      break
    }
    if {[llength [$net getITerms]] - 1 < $::clock_fanout} {
      lappend candidates $net
    }
  }
  set best $own_net
  set best_lag 1e9
  foreach net $candidates {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set lag_slow [forward_lag $forward_port $byte_port slow]
    set lag_fast [forward_lag $forward_port $byte_port fast]
    set lag [expr {max(abs($lag_slow), abs($lag_fast))}]
    if {$lag < $best_lag} {
      set best $net
      set best_lag $lag
    }
  }
  $iterm disconnect
  $iterm connect $best
  if {$best ne $own_net} {
    remove_idle_buffers $own_net
  }
  estimate_parasitics -placement
  return [list [expr {$best ne $own_net}] [forward_lag $forward_port $byte_port slow] \
    [forward_lag $forward_port $byte_port fast]]
}
