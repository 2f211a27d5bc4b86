# ============================================================================
# power_clock_pins.tcl : sign-off power with register data activity removed
# ============================================================================

# POWER_SIGNOFF names the sign-off folder and POWER_OUT the folder to write.
# The libraries, SPEF, port loads and activity are those of the sign-off's
# power step. Two tables are written: every leaf instance with the
# activity as simulated (as_is.tsv), and every register with its data pins
# and Q at zero toggles but its clock pin and every duty kept (clock_pins.tsv).

set signoff $::env(POWER_SIGNOFF)
set out     $::env(POWER_OUT)
file mkdir $out

# ---------------------------------------------------------------- libraries
# The step's script names its own build folder. Its macro views are copies
# held in the power folder, so they are taken from there.
namespace eval ::so {}
set step [open $signoff/power/power.tcl]
foreach line [split [read $step] \n] {
  if {[regexp {^set ::so::(here|libs) } $line]} { eval $line }
}
close $step
if {![info exists ::so::libs] || ![info exists ::so::here]} {
  error "$signoff/power/power.tcl names no libraries"
}
foreach lib $::so::libs {
  set lib [string map [list $::so::here $signoff/power] $lib]
  if {![file exists $lib]} { error "missing Liberty $lib" }
  read_liberty $lib
}

# ---------------------------------------------------------------- layout and parasitics
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $signoff/activity/activity.tcl

# ---------------------------------------------------------------- activity as simulated
set table [open $out/as_is.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell ne "NULL" && [$lib_cell find_liberty_port CLK] ne "NULL"
      && [$lib_cell find_liberty_port Q] ne "NULL"} {
    lappend registers $inst
  }
}
close $table
puts "REGISTERS [llength $registers]"

# ---------------------------------------------------------------- data pins silenced
# Duty is kept, so that state-dependent clock pin power is weighed as in the
# simulation.
set silenced 0
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {$port ni {D SCD SCE RESET_B Q}} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} { error "no activity for $key" }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    incr silenced
  }
}
puts "SILENCED $silenced"

set table [open $out/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "POWER TABLES WRITTEN"
