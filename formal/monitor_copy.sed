# ============================================================================
# monitor_copy.sed : noise monitor as the proof front end reads it
# ============================================================================

# The checks section goes, since the front end does not take its
# implications. run_seen_read is run_seen as run_over reads it.
/^  \/\/ Checks$/,/^endmodule$/{
/^endmodule$/i\
  logic run_seen_read;\
\
  assign run_seen_read = (state == ACCUMULATE) && run_seen;\

/^endmodule$/!d
}
