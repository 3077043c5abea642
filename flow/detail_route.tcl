# ============================================================================
# detail_route.tcl  Filler cells and detailed routing
# ============================================================================

source flow/settings.tcl
set stage_corners $late_corners
source flow/load.tcl
set_thread_count $layout_threads
source_hook detail_route

# ============================================================================
# Entry checks
# ============================================================================

# No overflow left by the global route, and setup nearly met on its wires.
# Overflow counts against each layer's capacity less its reserve; where
# some is left, the hook's check of the physical tracks decides.
set record [open $build_dir/global_route_overflow.txt]
set overflow [string trim [read $record]]
close $record

load_clocked_stage global_route global_routing
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
if {$overflow > 0 && ![routes_within_tracks]} {
    error "the global route left $overflow gcell edges over capacity"
}
with_output_to_variable text {report_worst_slack -max -digits 3}
set worst [lindex $text end]
puts [format "entry    setup %.1f ps on the global routes, overflow %d" $worst $overflow]
if {$worst < $route_setup_reach} {
    error [format "setup misses by %.1f ps on the global routes, beyond %d ps" $worst $route_setup_reach]
}

# ============================================================================
# Filler cells
# ============================================================================

# The rows are filled before routing, so that the router sees the fillers'
# rails and the decaps' metal.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

# A route that does not close stops with its violations left, at the
# latest by the hook's time limit; the stage then fails on them.
detailed_route -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1 {*}$route_limits

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage routed

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/routed_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/routed_hold.txt
