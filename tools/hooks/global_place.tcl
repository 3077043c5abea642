# ============================================================================
# global_place.tcl  laypnr end checks of the global placement
# ============================================================================

# Before the tree and the legal placement, a run stands on clocks and
# constraints alone; slack, hold, limits and rails come later.
check_run {clocked timed}
