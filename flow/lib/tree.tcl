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

# ---------------------------------------------------------------- slew of the tree
# Buffers of the ungated tree whose output slew at the slow corner exceeds
# the limit take the smallest larger size that meets it, or else the
# largest. The balance hangs clock gates on the net above their own, which
# can load a small buffer of the builder with wires across the core. The
# buffers behind clock gates keep the sizes that the balance chose. Returns
# how many changed.
proc size_tree_for_slew {sizes limit} {
  set over {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_buffer_master $master] || [lsearch -exact $sizes $master] < 0} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[[[tree_source [[input_iterm $inst] getNet]] getMaster] getName] eq $::clock_gate_master} {
      continue
    }
    set output [get_pins [$inst getName]/[[[driver_iterm $net] getMTerm] getName]]
    set slew [get_property $output slew_max]
    if {$slew > $limit} {
      lappend over [list [$inst getName] $slew]
    }
  }
  set changed 0
  foreach row [lsort -real -decreasing -index 1 $over] {
    set name [lindex $row 0]
    set inst [[block] findInst $name]
    set current [[$inst getMaster] getName]
    set larger [lrange $sizes [expr {[lsearch -exact $sizes $current] + 1}] end]
    foreach size $larger {
      replace_cell [get_cells $name] $size
      set output [get_pins $name/[[[driver_iterm [output_net $inst]] getMTerm] getName]]
      if {[get_property $output slew_max] <= $limit} {
        break
      }
    }
    if {[llength $larger] > 0} {
      incr changed
    }
  }
  return $changed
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
# driver or its nearest load. With leaves_only, only nets that drive
# registers alone are taken.
proc retap_clock_pin {pin low high radius edges {leaves_only 0}} {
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
    set tree_load 0
    foreach member [$net getITerms] {
      lassign [inst_centre [$member getInst]] mx my
      if {abs($mx - $x) + abs($my - $y) <= $reach} {
        set near 1
      }
      if {![$member isOutputSignal]} {
        set load $member
        set master [[[$member getInst] getMaster] getName]
        if {[is_repeater_master $master] || $master eq $::clock_gate_master} {
          set tree_load 1
        }
      }
    }
    if {$leaves_only && $tree_load} {
      continue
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

# ---------------------------------------------------------------- branch balance
# Mean late arrival of a clock at the slow corner over some pins.
proc sample_mean {pins clock edges} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_at [get_pins $pin] $clock slow $edges]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

# At most count pins, spread evenly over the list.
proc spread_sample {pins count} {
  set total [llength $pins]
  if {$total <= $count} {
    return $pins
  }
  set sample {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sample [lindex $pins [expr {$index * $total / $count}]]
  }
  return $sample
}

proc pin_iterm {pin} {
  set split [string last / $pin]
  set inst [[block] findInst [string range $pin 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock gates above a register's clock pin, nearest first, found
# through buffers and gates up to the first other cell.
proc gates_above {pin} {
  set net [[pin_iterm $pin] getNet]
  set gates {}
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_master} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer_master $master]} {
      set net [[input_iterm $inst] getNet]
    } else {
      break
    }
  }
  return $gates
}

# Tries each size on a cell and keeps the one whose error, from a script
# run after each change, is least. The cell's own size wins a tie. Returns
# 1 if the size changed.
proc size_for_least {inst sizes error_script} {
  set name [$inst getName]
  set current [[$inst getMaster] getName]
  set best $current
  set best_error [expr {[uplevel 1 $error_script] - 0.002}]
  foreach size $sizes {
    if {$size eq $current} {
      continue
    }
    replace_cell [get_cells $name] $size
    set error [uplevel 1 $error_script]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  replace_cell [get_cells $name] $best
  return [expr {$best ne $current}]
}

# The tree builder balances each gated branch against the rest of the tree
# from its estimates, and whole branches behind the clock gates come out up
# to 0.1 ns early or late. Against a target arrival, in this order:
#  - a free register on a leaf of its own, at the end of a chain of small
#    buffers whose routed delay strays far from the estimate, joins a leaf
#    nearby (moves only);
#  - each gate, the outer ones first, is hung on its own net or the one
#    above it (moves only), and the first buffer behind it is sized, in the
#    choice that brings the registers behind it nearest the target; a gate
#    with registers of its own is judged by them, since the gates nested
#    behind it come after it;
#  - each leaf that drives only plain registers is sized the same way;
#  - a register still over 0.03 ns away moves to a net of its branch nearby
#    whose arrival is within 0.02 ns of the target (moves only).
# Returns {merged gates leaves moved}.
proc balance_clock_branches {clock pins target sizes moves} {
  set edges [clock_edges]

  set merged 0
  if {$moves} {
    foreach pin $pins {
      if {[llength [gates_above $pin]] == 0 && [llength [[[pin_iterm $pin] getNet] getITerms]] == 2} {
        incr merged [retap_clock_pin $pin [expr {$target - 0.03}] [expr {$target + 0.03}] 120.0 $edges 1]
      }
    }
    if {$merged > 0} {
      estimate_parasitics -placement
    }
  }

  set below {}
  set direct {}
  set depth {}
  foreach pin $pins {
    set gates [gates_above $pin]
    set level [llength $gates]
    foreach gate $gates {
      dict lappend below $gate $pin
      dict set depth $gate [incr level -1]
    }
    if {[llength $gates] > 0} {
      dict lappend direct [lindex $gates 0] $pin
    }
  }
  set gates_changed 0
  foreach {gate level} [lsort -integer -stride 2 -index 1 $depth] {
    set members [expr {[dict exists $direct $gate] ? [dict get $direct $gate] : [dict get $below $gate]}]
    set sample [spread_sample $members 12]
    if {abs([sample_mean $sample $clock $edges] - $target) < 0.01} {
      continue
    }
    set input [$gate findITerm CLK]
    set own_net [$input getNet]
    set nets [list $own_net]
    set feeder [[driver_iterm $own_net] getInst]
    if {$moves && [is_buffer_master [[$feeder getMaster] getName]]} {
      set upper [[input_iterm $feeder] getNet]
      set upper_driver [[driver_iterm $upper] getInst]
      if {[is_buffer_master [[$upper_driver getMaster] getName]] && [llength [$upper getITerms]] - 1 < $::clock_fanout} {
        lappend nets $upper
      }
    }
    set loads [lmap iterm [[output_net $gate] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set root NULL
    if {[llength $loads] == 1 && [is_buffer_master [[[lindex $loads 0] getMaster] getName]]} {
      set root [lindex $loads 0]
    }
    set root_master [expr {$root eq "NULL" ? "" : [[$root getMaster] getName]}]
    set best [list $own_net $root_master]
    set best_error 1e9
    foreach net $nets {
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
      }
      foreach size [expr {$root eq "NULL" ? [list ""] : $sizes}] {
        if {$size ne ""} {
          replace_cell [get_cells [$root getName]] $size
        }
        set error [expr {abs([sample_mean $sample $clock $edges] - $target)}]
        if {$net eq $own_net && $size eq $root_master} {
          set error [expr {$error - 0.002}]
        }
        if {$error < $best_error} {
          set best [list $net $size]
          set best_error $error
        }
      }
    }
    lassign $best net size
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    if {$size ne ""} {
      replace_cell [get_cells [$root getName]] $size
    }
    if {$net ne $own_net || $size ne $root_master} {
      incr gates_changed
    }
    if {$net ne $own_net} {
      remove_idle_buffers $own_net
    }
    if {[llength $nets] > 1} {
      estimate_parasitics -placement
    }
  }

  set leaves {}
  foreach pin $pins {
    set driver [[driver_iterm [[pin_iterm $pin] getNet]] getInst]
    if {[is_buffer_master [[$driver getMaster] getName]]} {
      dict lappend leaves [$driver getName] $pin
    }
  }
  set leaves_changed 0
  dict for {name leaf_pins} $leaves {
    set leaf [[block] findInst $name]
    if {[llength [[output_net $leaf] getITerms]] - 1 != [llength $leaf_pins]} {
      continue
    }
    if {abs([sample_mean $leaf_pins $clock $edges] - $target) < 0.01} {
      continue
    }
    incr leaves_changed [size_for_least $leaf $sizes {expr {abs([sample_mean $leaf_pins $clock $edges] - $target)}}]
  }

  set moved 0
  if {$moves} {
    foreach pin $pins {
      set arrival [clock_arrival_at [get_pins $pin] $clock slow $edges]
      if {$arrival ne "" && abs($arrival - $target) > 0.03} {
        incr moved [retap_clock_pin $pin [expr {$target - 0.02}] [expr {$target + 0.02}] 80.0 $edges 1]
      }
    }
    if {$moved > 0} {
      estimate_parasitics -placement
    }
  }
  return [list $merged $gates_changed $leaves_changed $moved]
}

# Balancing moves the capture registers of the SRAMs with the rest of the
# clock, while the SRAMs' own clock pins stay. The leaf that drives an SRAM
# clock pin alone is sized so that the middle of the pin's lead over its
# capture registers comes nearest the middle of the window. A pin whose
# lead then leaves the window less its guard at either end tries the nets
# above its leaf, up to lift_levels of them, each with the leaf sized
# again, and keeps the one nearest the middle, because the builder can put
# a leaf below another leaf. On global routes, with lift_levels 0, leaves
# are only sized. Returns how many leaves changed.
proc balance_macro_leads {macro_table window sizes {lift_levels 4}} {
  lassign $window floor ceiling
  set middle [expr {($floor + $ceiling) / 2.0}]
  set floor [expr {$floor + $::macro_lead_guard}]
  set ceiling [expr {$ceiling - $::macro_lead_guard}]
  set lead_error {
    lassign [macro_clock_lead $name slow $pin] low high
    expr {abs(($low + $high) / 2.0 - $middle)}
  }
  set changed 0
  foreach {role pattern master orientation} $macro_table {
    set name [[find_macro $pattern $master] getName]
    foreach pin {A_CLK A_BIST_CLK} {
      set net [[[[block] findInst $name] findITerm $pin] getNet]
      set leaf [[driver_iterm $net] getInst]
      if {![is_buffer_master [[$leaf getMaster] getName]] || [llength [$net getITerms]] != 2} {
        continue
      }
      incr changed [size_for_least $leaf $sizes $lead_error]
      lassign [macro_clock_lead $name slow $pin] low high
      if {$lift_levels == 0 || ($low >= $floor && $high <= $ceiling)} {
        continue
      }

      # nets above the leaf, through buffers, with room for one more load
      set input [input_iterm $leaf]
      set own_net [$input getNet]
      set nets {}
      set upper $own_net
      for {set level 0} {$level < $lift_levels} {incr level} {
        set driver [[driver_iterm $upper] getInst]
        if {![is_buffer_master [[$driver getMaster] getName]]} {
          break
        }
        set upper [[input_iterm $driver] getNet]
        if {![is_buffer_master [[[[driver_iterm $upper] getInst] getMaster] getName]]} {
          break
        }
        if {[llength [$upper getITerms]] - 1 < $::clock_fanout} {
          lappend nets $upper
        }
      }
      set best [list $own_net [[$leaf getMaster] getName]]
      set best_error [uplevel 0 $lead_error]
      foreach upper $nets {
        $input disconnect
        $input connect $upper
        estimate_parasitics -placement
        size_for_least $leaf $sizes $lead_error
        set error [uplevel 0 $lead_error]
        if {$error < $best_error} {
          set best [list $upper [[$leaf getMaster] getName]]
          set best_error $error
        }
      }
      lassign $best upper size
      if {[$input getNet] ne $upper} {
        $input disconnect
        $input connect $upper
      }
      replace_cell [get_cells [$leaf getName]] $size
      estimate_parasitics -placement
      if {$upper ne $own_net} {
        remove_idle_buffers $own_net
        incr changed
      }
    }
  }
  return $changed
}
