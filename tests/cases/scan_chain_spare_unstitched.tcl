# ============================================================================
# scan_chain_spare_unstitched.tcl : a spare flop used but left off its chain
# ============================================================================

# The first spare flop takes its D from the Q net of the first flop of
# chain 0 and its cluster gate takes GATE from the same net, as a change
# would enable it, but no chain is stitched through it. The trace must find
# it on no chain. The spare's tie nets are dont_touch and are released
# first.

set used [[block] findInst spare_c0_r0_flop0]
[[$used findITerm D] getNet] setDoNotTouch 0
set source [[block] findInst [lindex [dict get $reference 0] 0]]
[$used findITerm D] connect [[$source findITerm Q] getNet]
foreach iterm [[[$used findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate_enable [[$iterm getInst] findITerm GATE]
    [$gate_enable getNet] setDoNotTouch 0
    $gate_enable connect [[$source findITerm Q] getNet]
  }
}
