# ============================================================================
# detail_route.tcl  laypnr settings and end checks of the detailed route
# ============================================================================

# A route that has not closed by this wall time stops with what it has
set ::route_limits [list -droute_time_limit $::route_time_limit]

# Overflow that the global route leaves against the reserved capacity is
# taken only where the router's own check, on a copy routed against the
# full tracks, finds that the design routes.
proc routes_within_tracks {} {
    return [check_routability -report_file $::build_dir/routability.rpt]
}

# As behind the tree (see repair.tcl), now with the routing checks. The
# technology LEF names density rules on M5 without steps (DRT-9890); the kit
# has no density rule of its own to keep.
check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890} {placement power_grid routed route_violations clocked setup hold limits}
