# ============================================================================
# ternion_common.sdc : derates, board environment and reset bound
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock period
# ----------------------------------------------------------------------------
# The 130 MHz grade. CORE_PERIOD_NS times the same layout at another
# period, such as the 8.5106 ns of the 117.5 MHz part.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 7.6923}]

# ----------------------------------------------------------------------------
# Leaf cell lookup
# ----------------------------------------------------------------------------
# The netlist is flat, so a cell is found by the tail of its instance path.
proc ternion_leaf {tail} {
    set cells [get_cells -hierarchical *$tail]
    if {[llength $cells] != 1} {
        error "ternion_leaf: $tail matches [llength $cells] cells"
    }
    return $cells
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set board_transition 1.0
set board_load       10.0

set_input_transition $board_transition [all_inputs]
set_load             $board_load       [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n asserts at any time and is released through the reset synchronizers
# (or, in test mode, held by the tester), so it has no clock of its own.
# Its paths are bounded to one core period and its removal is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                    -from [get_ports rst_n]
