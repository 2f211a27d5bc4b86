# ============================================================================
# pad_net_timing.tcl : output port timing of the final DEF
# ============================================================================

# Run with openroad -no_init from the project root. TIMING_MODE names the
# mode (func or shift), TIMING_CORNER the corner (slow or fast),
# TIMING_SPEF its parasitics and TIMING_PORTS the output ports. The Liberty
# files are those of the sign-off configuration. Exit status 2 when a file,
# a port's net annotation or a report line is missing.

# Each run holds one corner. With both corners in one session, the latency
# of the forwarded clock out_clk was taken from the other corner (the fast
# pad delay in a slow setup check), which moved the out_data slack by more
# than 3 ns.

source flow/ternion/setup.tcl
source flow/lib/design.tcl

proc fail {text} {
  puts stderr "pad_net_timing: $text"
  exit 2
}

foreach name {TIMING_MODE TIMING_CORNER TIMING_SPEF TIMING_PORTS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set def_file [expr {[info exists ::env(TIMING_DEF)] ? $::env(TIMING_DEF) : "$build_dir/final/final.def"}]

# ---------------------------------------------------------------- corner views
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- $corner {
  slow {
    set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_corner slow_1p08V_125C
  }
  fast {
    set libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $pdk_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
foreach master $sram_masters {
  lappend libs $pdk_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach path [concat $def_file constraints/ternion_$mode.sdc $::env(TIMING_SPEF) $libs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ---------------------------------------------------------------- design
set_thread_count 4
read_kit_lefs
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
read_sdc constraints/ternion_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# ---------------------------------------------------------------- report parsing
proc port_object {name} {
  foreach port [all_outputs] {
    if {[get_name $port] eq $name} {
      return $port
    }
  }
  fail "no output port $name"
}

# The report commands run in the scope of with_output_to_variable, so they
# are passed as lists with their values in place.
proc wire_cap {port} {
  set net [get_nets -quiet $port]
  if {[llength $net] != 1 || [get_name $net] ne $port} {
    fail "no net $port"
  }
  with_output_to_variable report [list report_net -digits 4 $port]
  if {![regexp {Wire capacitance: ([-0-9.]+)} $report -> cap] || $cap <= 0.0} {
    fail "net $port has no wire capacitance:\n$report"
  }
  return $cap
}

proc is_clock_source {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return 1
      }
    }
  }
  return 0
}

# Returns slack, launch edge, arrival and the pad cell's delay, or an empty
# list for a port that is a clock's source and so has no check.
proc port_path {port delay} {
  with_output_to_variable report [list report_checks -to [port_object $port] -path_delay $delay \
    -digits 3 -fields {}]
  if {[string match "*No paths found*" $report]} {
    if {[is_clock_source $port]} {
      return {}
    }
    fail "no $delay path to $port"
  }
  set found [expr {
    [regexp {[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $report -> edge] &&
    [regexp {\n\s*([-0-9.]+)\s+data arrival time} $report -> arrival] &&
    [regexp {\n\s*([-0-9.]+)\s+[-0-9.]+ [v^] \S+/pad \(sg13g2_IOPad} $report -> pad_delay] &&
    [regexp {\n\s*([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $report -> slack]}]
  if {!$found} {
    fail "unparsed $delay path report of $port:\n$report"
  }
  return [list $slack $edge $arrival $pad_delay]
}

# ---------------------------------------------------------------- ports
# Clock to pad is the arrival at the port less the launching clock edge, so
# it holds the clock tree, the register and the pad.
puts [format "%-12s %-6s %-5s %8s   %8s %8s %8s   %8s %8s %8s" \
  port mode corner cap setup clk2pad pad hold clk2pad pad]
foreach port $::env(TIMING_PORTS) {
  set row [list $port $mode $corner [wire_cap $port]]
  foreach delay {max min} {
    set path [port_path $port $delay]
    if {$path eq ""} {
      lappend row n/a n/a n/a
      continue
    }
    lassign $path slack edge arrival pad_delay
    lappend row $slack [format %.3f [expr {$arrival - $edge}]] $pad_delay
  }
  puts [format "%-12s %-6s %-5s %8s   %8s %8s %8s   %8s %8s %8s" {*}$row]
}
