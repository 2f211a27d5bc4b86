# ============================================================================
# monitor_held_two_cycles.sed : following_held two cycles behind its source
# ============================================================================

# A second register in front of following_held narrows the frame strobe
# window by one more cycle. Only a strobe that reaches the FIFO head within
# two cycles of the read shows it, which the sweep of the monitor run gives.
s/^\(  logic  *\)following_held;/&\n\1following_early;/
s/^\( *\)following_held <= 1'b0;/&\n\1following_early <= 1'b0;/
s/^\( *\)following_held <= following_overscan;/\1following_early <= following_overscan;\n\1following_held  <= following_early;/
