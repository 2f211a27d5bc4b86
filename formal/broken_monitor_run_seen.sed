# ============================================================================
# broken_monitor_run_seen.sed : monitor copy with a visible lost reset
# ============================================================================

# deliberate test bug: the free reset value goes to engine_active, whose
# reset value starts the engine and holds a run in DRAIN, so the proof must
# fail
s/^module noise_monitor$/module noise_monitor_mutant/
/^  input  logic              rst_n,$/a\  input  logic              free_reset,
s/^      engine_active <= 1'b0;$/      engine_active <= free_reset;/
