# ============================================================================
# cts.tcl  laypnr settings and end checks of the clock trees
# ============================================================================

# The tree builder spends skew on data paths unless -max_skew bounds it,
# and aims its leaves at the slew that -max_slew gives.
set ::tree_limits [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]

# Keeps a net's wires on a range of layers
proc keep_net_layers {net layers} {
    set_net_routing -layers [join $layers -] [get_nets $net]
}

# The kit's FF library gives XOR and XNOR cells a non-unate arc that the SS
# library lacks (STA-1122); the timer keeps the unate arcs of both. The end
# checks look at every corner, each named (STA-1556).
check_run -allow {STA-1122 STA-1556} {placement clocked timed}
