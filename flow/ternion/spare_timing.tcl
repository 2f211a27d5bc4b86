# ============================================================================
# spare_timing.tcl : one corner's timing of the metal-only ECO
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/patch.tcl
source flow/lib/spare_eco.tcl

# SPARE_CORNER is slow or fast. Each corner is timed in a run of its own,
# with only its libraries and its extracted wires, as the sign-off times it.
set corner_name $::env(SPARE_CORNER)
set stage timing_$corner_name
start_figures
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set_thread_count $thread_count
set folder [stage_dir $stage]
set final [stage_dir final]

set libs [corner_libs $corner_name]
foreach lib $libs {
  read_liberty $lib
}
read_kit_lefs
read_def $final/final.def

# ---------------------------------------------------------------- modes
set ::clock_tree_built 1
set modes [list func]
foreach path $test_sdcs {
  regexp {_([a-z]+)\.sdc$} $path -> mode
  lappend modes $mode
}
foreach mode $modes {
  set path [expr {$mode eq "func" ? $sdc_file : [lsearch -inline $test_sdcs *_$mode.sdc]}]
  read_sdc -mode $mode $path
  define_scene ${mode}_$corner_name -mode $mode -liberty $libs
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
read_corner_spef $corner_name $final/final.$corner_name.spef

# ---------------------------------------------------------------- slack
source $::env(SPARE_PLAN)
set used [lmap cell $spare_cells {lindex $cell 0}]
set handle [open $folder/slack.rpt w]
puts $handle "corner $corner_name, [llength $used] spares, parasitics $final/final.$corner_name.spef"
puts $handle [format "%-6s %10s %10s %14s %14s" mode setup_ns hold_ns spare_setup_ns spare_hold_ns]
set spare_slacks {}
foreach mode $modes {
  set_mode $mode
  set setup [mode_slack $mode max]
  set hold [mode_slack $mode min]
  set spare_setup [slack_through_cells $used max $mode]
  set spare_hold [slack_through_cells $used min $mode]
  puts $handle [format "%-6s %10.3f %10.3f %14s %14s" $mode $setup $hold $spare_setup $spare_hold]
  figure ${mode}_wns_ns [format %.3f $setup]
  figure ${mode}_hold_wns_ns [format %.3f $hold]
  figure ${mode}_spare_setup_ns $spare_setup
  figure ${mode}_spare_hold_ns $spare_hold
  foreach value [list $spare_setup $spare_hold] {
    if {[string is double -strict $value]} {
      lappend spare_slacks $value
    }
  }
}
set_mode func

# ---------------------------------------------------------------- worst paths through the spares
set pins {}
foreach name $used {
  set inst [find_instance $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set ends {}
foreach cell $spare_cells {
  lassign $cell name master
  foreach pin {D SCD SCE RESET_B} {
    if {[[find_instance $name] findITerm $pin] ne "NULL"} {
      lappend ends [get_pins $name/$pin]
    }
  }
}
foreach mode $modes {
  set scene ${mode}_$corner_name
  foreach side {max min} {
    if {[llength $pins]} {
      puts $handle "\nworst $side path through the spares, $scene"
      sta::redirect_string_begin
      report_checks -through $pins -path_delay $side -scenes $scene -fields {slew cap fanout} -digits 3
      puts $handle [sta::redirect_string_end]
    }
    if {[llength $ends]} {
      puts $handle "\nworst $side path into the spare flops, $scene"
      sta::redirect_string_begin
      report_checks -to $ends -path_delay $side -scenes $scene -fields {slew cap fanout} -digits 3
      puts $handle [sta::redirect_string_end]
    }
  }
}

# ---------------------------------------------------------------- shift paths of the new flops
# Hold in the shift mode at SCE and SCD of each new flop, and at SCD of the
# chain flop that now follows it.
set shift_pins {}
foreach cell $spare_cells {
  lassign $cell name master
  if {[[find_instance $name] findITerm SCD] ne "NULL"} {
    lappend shift_pins $name/SCE $name/SCD
  }
}
foreach sink $spare_sinks {
  lassign $sink name pin
  if {$pin eq "SCD"} {
    lappend shift_pins $name/SCD
  }
}
puts $handle "\nhold in the shift mode (shift_$corner_name), ns"
foreach pin $shift_pins {
  set paths [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay min \
    -scenes shift_$corner_name]
  if {[llength $paths] == 0} {
    error "$pin is not timed in the shift mode"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $handle [format "  %-60s %8.3f" $pin $slack]
  lappend spare_slacks $slack
}
figure shift_pin_hold_ns [format %.3f [tcl::mathfunc::min {*}[lrange $spare_slacks end-[expr {[llength $shift_pins] - 1}] end]]]

# ---------------------------------------------------------------- clock arrival of the new flops
# Each flop of the change against the other sinks of its gate's leaf net
# and the crosstalk array's pixel registers, from the rising edge of clk.
foreach {kind master count} $spare_mix {
  if {$kind eq "flop"} {
    set spare_flop_master $master
  }
}
set edges [clock_edges]
set scene func_$corner_name
puts $handle "\nclock arrival ($scene), ns"
foreach cell $spare_cells {
  lassign $cell name master
  if {$master ne $spare_flop_master} {
    continue
  }
  set gate [[driver_iterm [pin_net_of $name CLK]] getInst]
  set leaf [pin_net_of [$gate getName] CLK]
  set rows [list [list $name [clock_arrival_at [get_pins $name/CLK] clk $scene $edges] "new flop"]]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [[$iterm getInst] getName]
      set pin $sink/[[$iterm getMTerm] getName]
      lappend rows [list $pin [clock_arrival_at [get_pins $pin] clk $scene $edges] "leaf [$leaf getName]"]
    }
  }
  foreach register [concat [get_cells u_core.u_xtalk_array.pixel_*] [get_cells u_core.u_xtalk_array.in_pixel*]] {
    set pin [get_full_name $register]/CLK
    lappend rows [list $pin [clock_arrival_at [get_pins $pin] clk $scene $edges] "pixel register"]
  }
  foreach row $rows {
    lassign $row pin arrival role
    puts $handle [format "  %-60s %8s  %s" $pin [expr {$arrival eq "" ? "none" : [format %.3f $arrival]}] $role]
  }
}
close $handle
finish_stage

if {[llength $spare_slacks] == 0} {
  error "no path through the spares is timed at the $corner_name corner"
}
if {[tcl::mathfunc::min {*}$spare_slacks] < 0} {
  error "negative slack through the spares at the $corner_name corner: [tcl::mathfunc::min {*}$spare_slacks] ns"
}
