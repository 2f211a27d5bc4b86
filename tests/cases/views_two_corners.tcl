# ============================================================================
# views_two_corners.tcl : a fast core library in the slow session
# ============================================================================

# The slow session must refuse to write a timing model while the fast core
# cells are loaded too. Its files go to views_bad, away from the real views.
set folder [stage_dir views_bad]
read_liberty $fast_cell_lib
