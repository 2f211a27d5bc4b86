# ============================================================================
# ternion_bist.sdc : memory BIST at the functional clock
# ============================================================================

# BIST runs in functional mode with both test inputs low, on the same clocks,
# so this mode takes the functional constraints as they stand.
source [file join [file dirname [info script]] ternion_func.sdc]
