# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ---------------------------------------------------------------- pads
# Core side net of an input pad, made if the netlist left it open.
proc input_pad_net {port} {
  set pad [port_pad $port]
  set iterm [$pad findITerm p2c]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [block] ${port}_core]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# ---------------------------------------------------------------- cells
proc is_buffer_master {name} {
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc is_inverter_master {name} {
  return [string match sg13g2_inv_* $name]
}

proc is_repeater_master {name} {
  return [expr {[is_buffer_master $name] || [is_inverter_master $name]}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A flop counts as falling-edge when its clock passes an odd number of
# inverters, through buffers, before any other cell or a port.
proc is_falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[is_inverter_master $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer_master $master]} {
      break
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return $inverted
}

# Q of a flop, on a new net where the netlist left it open.
proc scan_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# ---------------------------------------------------------------- swap
# Each flop becomes its scan twin in place, under its own name, with SE on
# the scan enable net and SI on its own Q until the chains are stitched.
proc swap_scan_flops {twins enable_net} {
  set block [block]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
      continue
    }
    set master [[ord::get_db] findMaster [dict get $twins $old_master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    [$twin findITerm SCD] connect [scan_net $twin]
    incr swapped
  }
  return $swapped
}

# A spare flop stays out of the chains while its D or its clock gate's
# GATE is tied. Once a change drives and enables it, it counts as a scan
# flop, so that a chain trace finds it if the change left it off every
# chain.
proc tied_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $::spare_tie_master} {
      return 1
    }
  }
  return 0
}

proc spare_flop_idle {inst} {
  if {[tied_pin [$inst findITerm D]]} {
    return 1
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return 1
  }
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set gate_enable [[$iterm getInst] findITerm GATE]
    if {$gate_enable ne "NULL" && [tied_pin $gate_enable]} {
      return 1
    }
  }
  return 0
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $::spare_pattern [$inst getName]] && [spare_flop_idle $inst]} {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

# ---------------------------------------------------------------- stitch
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop that drives an output pad, through buffers and inverters, which
# timing repair may have put in front of the pad.
proc output_register {port} {
  set pad [port_pad $port]
  set net [[$pad findITerm c2p] getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$driver getMTerm] getName] eq "Q"} {
      return $inst
    }
    if {![is_repeater_master $master]} {
      break
    }
    set net [[input_iterm $inst] getNet]
  }
  error "$port is not driven by the Q of a scan flop through buffers and inverters"
}

# Serpentine order: columns of the given width from west to east, down and
# up in turn, so that a chain walks across its band without long returns.
proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $key]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc split_by_sizes {items sizes} {
  set groups {}
  set start 0
  foreach size $sizes {
    lappend groups [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

proc by_centre_y {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list $inst [lindex [inst_centre $inst] 1]]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend sorted [lindex $item 0]
  }
  return $sorted
}

proc even_sizes {total count} {
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {$total / $count + ($index < $total % $count)}]
  }
  return $sizes
}

# Stitches one chain per bit of the scan-in and scan-out buses. Chains are
# bands of the core by height, in the order of their scan-in pads, and hold
# equal counts. Falling-edge flops lead each chain, and the output register
# of the scan-out bit ends it. Returns the chains as lists of instances.
proc stitch_scan_chains {count in_port out_port column_width} {
  set heads {}
  set tails {}
  for {set index 0} {$index < $count} {incr index} {
    lappend heads [input_pad_net "$in_port\[$index\]"]
    lappend tails [output_register "$out_port\[$index\]"]
  }

  set falling {}
  set rising {}
  foreach inst [scan_flops] {
    if {$inst in $tails} {
      continue
    }
    if {[is_falling_edge $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }

  # chain order by the height of the scan-in pads
  set keyed {}
  for {set index 0} {$index < $count} {incr index} {
    lappend keyed [list $index [lindex [inst_centre [port_pad "$in_port\[$index\]"]] 1]]
  }
  set order {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend order [lindex $item 0]
  }

  set total [expr {[llength $falling] + [llength $rising] + $count}]
  set lengths [even_sizes $total $count]
  set falling_groups [split_by_sizes [by_centre_y $falling] [even_sizes [llength $falling] $count]]
  set rising_sizes {}
  foreach length $lengths group $falling_groups {
    set size [expr {$length - [llength $group] - 1}]
    if {$size < 0} {
      error "too many falling-edge flops for $count chains of $length"
    }
    lappend rising_sizes $size
  }
  set rising_groups [split_by_sizes [by_centre_y $rising] $rising_sizes]

  set chains {}
  foreach index $order falling_group $falling_groups rising_group $rising_groups {
    set chain [concat [serpentine $falling_group $column_width] [serpentine $rising_group $column_width] [list [lindex $tails $index]]]
    dict set chains $index $chain
  }

  for {set index 0} {$index < $count} {incr index} {
    set previous [lindex $heads $index]
    foreach inst [dict get $chains $index] {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [scan_net $inst]
    }
  }
  return $chains
}

proc write_scan_chains {chains path} {
  set handle [open $path w]
  foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    puts $handle "chain $index length [llength $chain]"
    foreach inst $chain {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
}
