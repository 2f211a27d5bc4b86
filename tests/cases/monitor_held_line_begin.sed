# ============================================================================
# monitor_held_line_begin.sed : following_held loaded only at a line begin
# ============================================================================

# The register then holds the following-overscan term of the line's first
# set, which the last set of an overscan pixel reads long after.
s/^\( *\)following_held <= following_overscan;/\1if (line_begin) following_held <= following_overscan;/
