# ============================================================================
# finish.tcl  laypnr end checks of the final database
# ============================================================================

# As at the detailed route (see detail_route.tcl). The kit's technology LEF
# has no antenna rules (ANT-9700), so the antenna check finds nothing.
check_run -allow {STA-1122 STA-1556 STA-9764 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas clocked setup hold limits}
