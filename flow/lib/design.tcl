# ============================================================================
# design.tcl : reading, saving and measuring a stage's database
# ============================================================================

# ---------------------------------------------------------------- kit views
# An SRAM's LEF or Liberty file, from the flow platform where it has one,
# else from the PDK, in the order that sign-off looks for them.
proc sram_view {master kind} {
  set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_$::corner.lib"}]
  foreach folder [list $::platform_dir $::sram_dir] {
    set path $folder/$kind/$name
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $master"
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::pad_lef
  read_lef $::bond_lef
  foreach master $::sram_masters {
    read_lef [sram_view $master lef]
  }
}

proc read_kit_libs {} {
  read_liberty $::cell_lib
  read_liberty $::pad_lib
  foreach master $::sram_masters {
    read_liberty [sram_view $master lib]
  }
}

# Liberty files of the slow or the fast corner.
proc corner_libs {name} {
  if {$name eq "slow"} {
    set libs [list $::cell_lib $::pad_lib]
  } else {
    set libs [list $::fast_cell_lib $::fast_pad_lib]
  }
  foreach master $::sram_masters {
    set view [sram_view $master lib]
    lappend libs [expr {$name eq "slow" ? $view : [string map [list $::corner $::fast_sram] $view]}]
  }
  return $libs
}

# Both corners in one session, for stages that repair hold: the slow one
# for setup and the fast one for hold.
proc read_corner_libs {} {
  define_corners slow fast
  foreach name {slow fast} {
    foreach lib [corner_libs $name] {
      read_liberty -corner $name $lib
    }
  }
}

# The functional constraints make the mode func, with the scenes slow and
# fast. Each test mode is a mode of its own, named after its constraint
# file, with the scenes MODE_slow and MODE_fast, so that repairs see its
# paths too. Every clock is propagated, and commands go back to func.
proc read_modes {} {
  read_sdc -mode func $::sdc_file
  set_propagated_clock [all_clocks]
  set ::test_modes {}
  foreach path $::test_sdcs {
    regexp {_([a-z]+)\.sdc$} $path -> mode
    lappend ::test_modes $mode
    read_sdc -mode $mode $path
    foreach name {slow fast} {
      define_scene ${mode}_$name -mode $mode -liberty [corner_libs $name]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Worst setup (max) or hold (min) slack over the scenes of one mode.
proc mode_slack {mode side} {
  set slacks {}
  foreach scene [get_scenes -modes $mode] {
    foreach end [find_timing_paths -path_delay $side -scenes [get_name $scene] -group_path_count 1 -sort_by_slack] {
      lappend slacks [get_property $end slack]
    }
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# ---------------------------------------------------------------- stage files
proc stage_dir {stage} {
  file mkdir $::build_dir/$stage
  return $::build_dir/$stage
}

proc open_stage {stage} {
  read_kit_libs
  read_db [stage_dir $stage]/$stage.odb
}

proc save_stage {stage} {
  set folder [stage_dir $stage]
  write_db $folder/$stage.odb
  write_def $folder/$stage.def
}

# ---------------------------------------------------------------- parasitics
# A copy of the kit's extraction rules with every capacitance scaled, for
# the corners of high and low RC, as sign-off makes them. In a table of
# resistance over width (RESOVER) the columns are distances and a
# resistance. In the other tables the second and third columns are
# capacitances and the fourth a resistance.
proc write_scaled_rules {source scale path} {
  set input [open $source]
  set output [open $path w]
  set table ""
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "Metal"} {
      set table [lindex $fields 2]
    }
    if {$table ne "RESOVER" && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling fringe resistance
      set line "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
    }
    puts $output $line
  }
  close $input
  close $output
}

# Extracts the routed layout at each corner of rc_scales and writes its
# SPEF to the folder. Returns the corners and their files.
proc write_corner_spefs {folder} {
  set files {}
  foreach {name scale} $::rc_scales {
    write_scaled_rules $::extraction_rules $scale $folder/rc_$name.rules
    extract_parasitics -ext_model_file $folder/rc_$name.rules
    write_spef $folder/$::stage.$name.spef
    lappend files $name $folder/$::stage.$name.spef
  }
  return $files
}

# The scenes of a corner (slow, fast) in every mode take its SPEF.
proc read_corner_spef {name path} {
  foreach scene [get_scenes *$name] {
    read_spef -corner [get_name $scene] $path
  }
}

# The stage is saved, then extracted at each corner, and the parasitics are
# read back. The database is saved first, because extraction drops the
# router's patches.
proc read_extraction {} {
  save_stage $::stage
  foreach {name path} [write_corner_spefs [stage_dir $::stage]] {
    read_corner_spef $name $path
  }
}

# ---------------------------------------------------------------- queries
proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc is_macro {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc is_core_cell {inst} {
  return [string match CORE* [[$inst getMaster] getType]]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc rect_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc core_rect {} {
  return [rect_microns [[block] getCoreArea]]
}

proc find_macro {pattern master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Area of standard cells and of macros, in square microns.
proc cell_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      set macros [expr {$macros + [master_area $inst]}]
    } elseif {[is_core_cell $inst]} {
      set cells [expr {$cells + [master_area $inst]}]
    }
  }
  return [list $cells $macros]
}

# ---------------------------------------------------------------- reports
proc figure {name value} {
  puts [format "FIGURE %-28s %s" $name $value]
  set handle [open [stage_dir $::stage]/figures.txt a]
  puts $handle [format "%-28s %s" $name $value]
  close $handle
}

proc start_figures {} {
  file delete [stage_dir $::stage]/figures.txt
  set ::stage_start [clock milliseconds]
}

proc timed {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  figure ${name}_seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc finish_stage {} {
  figure ${::stage}_seconds [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
