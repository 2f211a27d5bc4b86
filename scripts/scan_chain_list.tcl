# ============================================================================
# scan_chain_list.tcl : scan chains traced through the final database
# ============================================================================

# Run with the router from the project root, since the database is its own.
# CHAIN_DB names the database, CHAIN_REFERENCE the placement's chain list and
# CHAIN_LIST the list to write. CHAIN_FAULT names a file that is read after
# the database, for the bad cases. Exit status 1 is a fault of the chains,
# 2 a trace that could not run.

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/pads.tcl
source flow/lib/scan.tcl

set faults 0
proc fault {text} {
  puts "FAIL  $text"
  incr ::faults
}

# ---------------------------------------------------------------- placement list
proc read_chain_list {path} {
  set handle [open $path]
  set chains {}
  set lengths {}
  set index -1
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
      dict set chains $index {}
      dict set lengths $index $length
    } elseif {$index >= 0 && [regexp {^\s+(\S+)} $line -> name]} {
      dict lappend chains $index $name
    }
  }
  close $handle
  dict for {index length} $lengths {
    if {[llength [dict get $chains $index]] != $length} {
      error "$path lists [llength [dict get $chains $index]] flops under chain $index of length $length"
    }
  }
  return $chains
}

# ---------------------------------------------------------------- tracing
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and output pads that a net reaches through buffers and
# inverters, each with the parity of the inverters on the way.
proc scan_sinks {net} {
  set inputs {}
  set pads {}
  set seen {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend inputs [list $inst $inverted]
      } elseif {$pin eq "c2p" && [string match sg13g2_IOPad* $master]} {
        lappend pads [list $inst $inverted]
      } elseif {[is_repeater_master $master]} {
        lappend queue [output_net $inst] [expr {$inverted ^ [is_inverter_master $master]}]
      }
    }
  }
  return [list $inputs $pads]
}

# The net behind a pin's buffers and inverters, and the parity of the
# inverters passed.
proc net_root {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_repeater_master [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inverted [expr {$inverted ^ [is_inverter_master [[[$driver getInst] getMaster] getName]]}]
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return [list $net $inverted]
}

proc names {insts} {
  return [lmap inst $insts {$inst getName}]
}

# Follows chain INDEX from its scan-in pad, one scan input at a time, to its
# scan-out pad. Returns the flops in shift order and the count of links that
# invert the data.
proc trace_chain {index} {
  set in_port  "$::scan_in_port\[$index\]"
  set out_port "$::scan_out_port\[$index\]"
  set out_pad  [port_pad $out_port]
  set net      [[[port_pad $in_port] findITerm p2c] getNet]
  set flops {}
  set inverting 0
  while 1 {
    lassign [scan_sinks $net] inputs pads
    set from [expr {[llength $flops] ? [[lindex $flops end] getName] : $in_port}]
    if {[llength $inputs] > 1} {
      fault "chain $index forks after $from into [names [lmap item $inputs {lindex $item 0}]]"
      break
    }
    if {[llength $inputs] == 1} {
      lassign [lindex $inputs 0] flop inverted
      if {[dict exists $::on_chain [$flop getName]]} {
        fault "chain $index runs after $from into [$flop getName], which chain [dict get $::on_chain [$flop getName]] holds"
        break
      }
      dict set ::on_chain [$flop getName] $index
      lappend flops $flop
      incr inverting $inverted
      set net [[$flop findITerm Q] getNet]
      continue
    }
    set ends [lsearch -all -inline -index 0 $pads $out_pad]
    if {[llength $ends] == 1} {
      incr inverting [lindex $ends 0 1]
    } elseif {[llength $pads] > 0} {
      fault "chain $index ends after $from on [names [lmap item $pads {lindex $item 0}]], not on the pad of $out_port"
    } else {
      fault "chain $index stops after [llength $flops] flops at $from: it reaches no scan input and no scan-out pad"
    }
    break
  }
  return [list $flops $inverting]
}

# ---------------------------------------------------------------- chains
if {[catch {
  foreach name {CHAIN_DB CHAIN_REFERENCE CHAIN_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach path [list $::env(CHAIN_DB) $::env(CHAIN_REFERENCE)] {
    if {![file readable $path]} {
      error "no file $path"
    }
  }
  set reference [read_chain_list $::env(CHAIN_REFERENCE)]
  read_db $::env(CHAIN_DB)
  if {[info exists ::env(CHAIN_FAULT)] && $::env(CHAIN_FAULT) ne ""} {
    source $::env(CHAIN_FAULT)
  }
  set enable_net [[[port_pad $scan_enable_port] findITerm p2c] getNet]
} message]} {
  puts "scan chain list: cannot run: $message"
  exit 2
}

set on_chain {}
set traced {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  dict set traced $index [trace_chain $index]
}

# Every scan flop sits on a chain and takes its scan enable from the pad.
set off_chain {}
set enable_faults {}
foreach inst [scan_flops] {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
  lassign [net_root [[$inst findITerm SCE] getNet]] root inverted
  if {$root ne $enable_net || $inverted} {
    lappend enable_faults [$inst getName]
  }
}
if {[llength $off_chain] > 0} {
  fault "[llength $off_chain] scan flops are on no chain, the first [lindex $off_chain 0]"
}
if {[llength $enable_faults] > 0} {
  fault "[llength $enable_faults] scan flops take SCE from elsewhere than $scan_enable_port, the first [lindex $enable_faults 0]"
}

# ---------------------------------------------------------------- placement list
if {[lsort -integer [dict keys $reference]] ne [lsort -integer [dict keys $traced]]} {
  fault "the placement list holds chains [dict keys $reference], the database [dict keys $traced]"
}
dict for {index chain} $traced {
  if {![dict exists $reference $index]} {
    continue
  }
  set listed [dict get $reference $index]
  set found  [names [lindex $chain 0]]
  for {set position 0} {$position < max([llength $listed], [llength $found])} {incr position} {
    if {[lindex $listed $position] ne [lindex $found $position]} {
      set here [expr {[llength $found] > $position ? [lindex $found $position] : "none"}]
      set there [expr {[llength $listed] > $position ? [lindex $listed $position] : "none"}]
      fault "chain $index differs from the placement list at flop [expr {$position + 1}]: $here, listed $there"
      break
    }
  }
}

# ---------------------------------------------------------------- list
set handle [open $::env(CHAIN_LIST) w]
puts $handle "# traced from $::env(CHAIN_DB), flops in shift order from the scan-in pad"
set lengths {}
dict for {index chain} $traced {
  lassign $chain flops inverting
  lappend lengths [llength $flops]
  set summary [format "chain %d length %d scan_in %s scan_out %s inverting %d" $index [llength $flops] \
    "$scan_in_port\[$index\]" "$scan_out_port\[$index\]" $inverting]
  puts $summary
  puts $handle $summary
  foreach flop $flops {
    puts $handle "  [$flop getName]"
  }
}
close $handle

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan chains: %d chains, %d flops, %d to %d long, spread %.2f %%, %d faults" $scan_chain_count \
  [expr [join $lengths +]] $shortest $longest \
  [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}] $faults]
exit [expr {$faults > 0}]
