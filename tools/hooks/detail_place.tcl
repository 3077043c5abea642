# ============================================================================
# detail_place.tcl  laypnr end checks of the legal placement
# ============================================================================

# Hold and the limits at clock pins wait for the tree; setup is reported,
# since placement has a slack target of its own.
check_run {placement power_grid clocked timed}
