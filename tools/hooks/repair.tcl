# ============================================================================
# repair.tcl  laypnr end checks of the repair behind the tree
# ============================================================================

# The kit's FF library gives XOR and XNOR cells a non-unate arc that the SS
# library lacks (STA-1122); the timer keeps the unate arcs of both. The end
# checks look at every corner, each named (STA-1556). The inputs that the
# logic leaves unread (force_in_data[127:106], ahb_haddr[1:0], ahb_htrans[0])
# count as unconstrained ends (STA-9764) once their delays take a reference
# pin behind the tree, so 'timed' stays with the placement's checks.
check_run -allow {STA-1122 STA-1556 STA-9764} {placement power_grid clocked setup hold limits}
