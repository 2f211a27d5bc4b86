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
