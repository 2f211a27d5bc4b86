# ============================================================================
# scan_chain_broken_link.tcl : chain 3 cut after its 40th flop
# ============================================================================

# The scan input of the 41st flop of chain 3 in the placement's list is
# taken off its net, so the trace must stop at the 40th.
set broken [[block] findInst [lindex [dict get $reference 3] 40]]
[$broken findITerm SCD] disconnect
