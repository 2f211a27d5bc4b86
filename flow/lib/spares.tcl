# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

# ---------------------------------------------------------------- grid
# Cluster centres on a regular grid over the core, one in the middle of each
# cell of the grid. A centre whose cluster box would touch a macro's halo is
# moved up or down within its grid cell to the nearest place that is clear,
# or dropped if there is none.
proc spare_blockages {halo} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      lassign [rect_microns [$inst getBBox]] x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
  }
  return $boxes
}

proc box_clear {box blockages} {
  lassign $box x0 y0 x1 y1
  foreach blockage $blockages {
    lassign $blockage b0 c0 b1 c1
    if {$x0 < $b1 && $x1 > $b0 && $y0 < $c1 && $y1 > $c0} {
      return 0
    }
  }
  return 1
}

proc spare_centres {columns rows width height halo} {
  lassign [core_rect] x0 y0 x1 y1
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  set blockages [spare_blockages $halo]
  set step [expr {$height / 2.0}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
      set low  [expr {$y0 + $row * $pitch_y + $height / 2.0}]
      set high [expr {$y0 + ($row + 1) * $pitch_y - $height / 2.0}]
      set found 0
      for {set offset 0.0} {$offset <= $pitch_y / 2.0} {set offset [expr {$offset + $step}]} {
        foreach candidate [list [expr {$y + $offset}] [expr {$y - $offset}]] {
          if {$found || $candidate < $low || $candidate > $high} {
            continue
          }
          set box [list [expr {$x - $width / 2.0}] [expr {$candidate - $height / 2.0}] \
                        [expr {$x + $width / 2.0}] [expr {$candidate + $height / 2.0}]]
          if {[box_clear $box $blockages]} {
            lappend centres [list $column $row $x $candidate]
            set found 1
          }
        }
      }
    }
  }
  return $centres
}

# ---------------------------------------------------------------- nets
# The flops of a cluster hang on the core reset, which is found behind the
# reset pin of reset_register through any buffers.
proc upstream_net {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || $driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_buffer_master [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[input_iterm $inst] getNet]
  }
}

proc spare_reset_net {reset_register} {
  set matches {}
  foreach inst [[block] getInsts] {
    if {[string match $reset_register [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] == 0} {
    error "no register matches $reset_register"
  }
  return [upstream_net [[[lindex $matches 0] findITerm RESET_B] getNet]]
}

# ---------------------------------------------------------------- clusters
# Each cluster holds the spares of spare_mix in rows of row_width, its tie
# cells first. Every input that no reset or scan net takes is tied low, at
# most tie_fanout inputs to a tie cell. The clock gate's CLK is on the
# clock net and its GATE tied low, so that the tree builder balances the
# gate with the other gated branches and the flops are timed in every mode,
# while the gate stays closed outside scan shift. Two delay cells wait for
# each flop's shift paths, so that a change which takes the flop into a
# chain puts a delay on both. Placement is only a start: the detailed
# placer legalizes the cells next to the logic around them.
proc tie_input {cluster iterm ties_var} {
  upvar $ties_var ties
  set tie [lindex $ties end]
  if {[llength $ties] == 0 || [dict get $tie loads] >= $::spare_tie_fanout} {
    set name "${cluster}_tie[llength $ties]"
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $::spare_tie_master] $name]
    set net [odb::dbNet_create [block] "${name}_low"]
    [$inst findITerm [tie_output_pin]] connect $net
    lappend ties [dict create inst $inst net $net loads 0]
    set tie [lindex $ties end]
  }
  $iterm connect [dict get $tie net]
  dict incr tie loads
  lset ties end $tie
}

proc tie_output_pin {} {
  set master [[ord::get_db] findMaster $::spare_tie_master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "$::spare_tie_master has no output"
}

proc insert_spare_cluster {column row x y reset_net enable_net clock_net} {
  set block [block]
  set cluster "spare_c${column}_r${row}"
  set ties {}
  set spares {}
  set gate_output ""

  # clock gate first, so that its flops find its output net
  foreach {kind master count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${cluster}_${kind}${index}"]
      lappend spares $kind $inst
    }
  }

  foreach {kind inst} $spares {
    if {$kind ne "gate"} {
      continue
    }
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm CLK] connect $clock_net
    tie_input $cluster [$inst findITerm GATE] ties
    set gate_output [odb::dbNet_create $block "[$inst getName]_clock"]
    [$inst findITerm GCLK] connect $gate_output
  }

  foreach {kind inst} $spares {
    if {$kind eq "gate"} {
      continue
    }
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $gate_output
      [$inst findITerm RESET_B] connect $reset_net
      [$inst findITerm SCE] connect $enable_net
      tie_input $cluster [$inst findITerm D] ties
      tie_input $cluster [$inst findITerm SCD] ties
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        tie_input $cluster $iterm ties
      }
    }
    $inst setDoNotTouch 1
  }

  # rows of cells, ties first, from the lower left of the cluster box
  set cells {}
  foreach tie $ties {
    lappend cells [dict get $tie inst]
    [dict get $tie inst] setDoNotTouch 1
    [dict get $tie net] setDoNotTouch 1
  }
  foreach {kind inst} $spares {
    lappend cells $inst
  }
  lassign [core_rect] cx0 cy0
  set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
  set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
  set left [expr {$x - $::spare_row_width / 2.0}]
  set cursor_x $left
  set cursor_y [expr {$y - 1.5 * $row_height}]
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    if {$cursor_x + $width > $left + $::spare_row_width} {
      set cursor_x $left
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    set snap_x [expr {$cx0 + round(($cursor_x - $cx0) / $site_width) * $site_width}]
    set snap_y [expr {$cy0 + round(($cursor_y - $cy0) / $row_height) * $row_height}]
    $inst setLocation [dbu $snap_x] [dbu $snap_y]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $width}]
  }

  return [list $cluster [expr {[llength $spares] / 2}] [llength $ties]]
}

proc insert_spare_clusters {reset_net enable_net clock_net} {
  set centres [spare_centres $::spare_columns $::spare_rows $::spare_row_width \
    [expr {$::spare_row_count * 3.78}] $::spare_halo]
  set clusters {}
  foreach centre $centres {
    lassign $centre column row x y
    lappend clusters [list {*}[insert_spare_cluster $column $row $x $y $reset_net $enable_net $clock_net] $x $y]
  }
  return $clusters
}

# ---------------------------------------------------------------- list
# One row per spare and tie cell: name, master, centre in um and the net of
# each pin, so that a later change finds a spare by name, type and place.
proc spare_insts {} {
  set insts {}
  foreach inst [[block] getInsts] {
    if {[string match $::spare_pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc write_spare_list {path} {
  set handle [open $path w]
  puts $handle "# name\tmaster\tx_um\ty_um\tpins"
  foreach inst [spare_insts] {
    lassign [rect_microns [$inst getBBox]] x0 y0 x1 y1
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
      }
    }
    puts $handle [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [join $pins " "]]
  }
  close $handle
}

# ---------------------------------------------------------------- reach
# Distance (x plus y) from every register of the design to the nearest
# cluster centre, as the longest and the mean.
proc spare_reach {clusters} {
  set longest 0.0
  set total 0.0
  set count 0
  foreach inst [scan_flops] {
    lassign [inst_centre $inst] x y
    set x [microns $x]
    set y [microns $y]
    set nearest ""
    foreach cluster $clusters {
      lassign $cluster name spares ties cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set longest [expr {max($longest, $nearest)}]
    set total [expr {$total + $nearest}]
    incr count
  }
  return [list $longest [expr {$total / max($count, 1)}]]
}
