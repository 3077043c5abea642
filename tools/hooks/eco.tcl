# ============================================================================
# eco.tcl  laypnr settings and end checks of the ECO stage
# ============================================================================

# The router's wall time as at the detailed route
set ::route_limits [list -droute_time_limit $::route_time_limit]

# As at the detailed route (see detail_route.tcl)
check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890} {placement power_grid routed route_violations clocked setup hold limits}
