# ============================================================================
# global_route.tcl  laypnr end checks of the global route
# ============================================================================

# As behind the tree (see repair.tcl); overflow is judged by the detailed
# route's entry check, so that a congested route is still saved and read.
check_run -allow {STA-1122 STA-1556 STA-9764} {placement power_grid clocked setup hold limits}
