# ============================================================================
# views.tcl : LEF, Liberty, SPEF and bond pad views of ternion
# ============================================================================

source flow/ternion/setup.tcl
source flow/lib/design.tcl

# VIEW is a corner (slow, typ or fast) or abstract. Each corner runs in a
# session of its own. With several corners loaded, a timing model can take
# the slow clock-to-output at the fast corner and hide hold misses at the
# board.
set view   $::env(VIEW)
set stage  views
set folder [stage_dir $stage]
set final  [stage_dir final]
if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
  source $::env(VIEW_SETTINGS)
}
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : $thread_count}]

# ---------------------------------------------------------------- abstract
# The pads and the bond pads are part of the chip, so the abstract is the
# whole die. Its signal pins are the ports' Metal5 strips at the inner edge
# of each bond pad, and its supply pins the supply bond pads on TopMetal2.
if {$view eq "abstract"} {
  read_db $final/final.odb
  write_abstract_lef $folder/ternion.lef

  # Bond pad centres for the package, in the pad map's order: west edge
  # south to north, north edge west to east, east edge north to south,
  # south edge east to west.
  lassign [rect_microns [[block] getDieArea]] die_x0 die_y0 die_x1 die_y1
  set rows {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $bond_master} {
      continue
    }
    lassign [rect_microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set edge [lindex [lsort -real -index 1 [list \
      [list west [expr {$x - $die_x0}]] [list north [expr {$die_y1 - $y}]] \
      [list east [expr {$die_x1 - $x}]] [list south [expr {$y - $die_y0}]]]] 0 0]
    set along [dict get [dict create west $y north $x east [expr {-$y}] south [expr {-$x}]] $edge]
    set net [[$inst findITerm pad] getNet]
    regsub {^IO_BOND_} [$inst getName] {} pad
    lappend rows [list [lsearch {west north east south} $edge] $along $pad \
      [expr {$net eq "NULL" ? "none" : [$net getName]}] $edge $x $y]
  }
  set handle [open $folder/ternion_bond_pads.tsv w]
  puts $handle "pad\tnet\tedge\tx_um\ty_um"
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row side along pad net edge x y
    puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f" $pad $net $edge $x $y]
  }
  close $handle
  puts "bond pads: [llength $rows]"
  exit
}

# ---------------------------------------------------------------- corner
#          core cells          pads                 SRAMs               RC scale
set corner_table {
  slow     slow_1p08V_125C     slow_1p08V_3p0V_125C slow_1p08V_125C     1.12
  typ      typ_1p20V_25C       typ_1p2V_3p3V_25C    typ_1p20V_25C       1.00
  fast     fast_1p32V_m40C     fast_1p32V_3p6V_m40C fast_1p32V_m55C     0.88
}
set found 0
foreach {name core_corner pad_corner sram_corner rc_scale} $corner_table {
  if {$name eq $view} {
    set found 1
    break
  }
}
if {!$found} {
  error "no view $view; the views are slow, typ, fast and abstract"
}

read_liberty $platform_dir/lib/sg13g2_stdcell_$core_corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_corner.lib
foreach master $sram_masters {
  read_liberty [string map [list $::corner $sram_corner] [sram_view $master lib]]
}
read_db $final/final.odb

# Only this corner's libraries may be loaded.
set libraries [lsort [lmap library [get_libs *] {get_name $library}]]
set expected [lsort [concat sg13g2_stdcell_$core_corner sg13g2_io_$pad_corner \
  [lmap master $sram_masters {set master ${master}_$sram_corner}]]]
puts "libraries: $libraries"
if {$libraries ne $expected} {
  error "libraries loaded: $libraries, expected: $expected"
}

# ---------------------------------------------------------------- parasitics
# The timer sees the extracted wires only once their SPEF is read back.
write_scaled_rules $extraction_rules $rc_scale $folder/rc_$view.rules
extract_parasitics -ext_model_file $folder/rc_$view.rules
write_spef $folder/ternion_$view.spef
read_spef $folder/ternion_$view.spef
report_parasitic_annotation

# ---------------------------------------------------------------- timing model
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ternion_$view -cell_name $design_top $folder/ternion_$view.lib
