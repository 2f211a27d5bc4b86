# ============================================================================
# scan_chain_spare_unstitched.tcl : a spare flop used but left off its chain
# ============================================================================

# The first spare flop takes its D from the Q net of the first flop of
# chain 0 and its cluster gate takes CLK from that flop's clock net, as a
# change would, but no chain is stitched through it. The trace must find it
# on no chain. The spare's tie nets are dont_touch and are released first.

set used [[block] findInst spare_c0_r0_flop0]
[[$used findITerm D] getNet] setDoNotTouch 0
set source [[block] findInst [lindex [dict get $reference 0] 0]]
[$used findITerm D] connect [[$source findITerm Q] getNet]
foreach iterm [[[$used findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate_clock [[$iterm getInst] findITerm CLK]
    [$gate_clock getNet] setDoNotTouch 0
    $gate_clock connect [[$source findITerm CLK] getNet]
  }
}
