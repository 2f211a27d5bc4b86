# ============================================================================
# monitor_run_seen.sed : noise monitor copy without the run_seen reset
# ============================================================================

# run_seen takes any value while rst_n is low
s/^module noise_monitor$/module noise_monitor_mutant/
/^  input  logic              rst_n,$/a\  input  logic              free_reset,
s/^\( *\)run_seen   <= 1'b0;$/\1run_seen   <= free_reset;/
