# ============================================================================
# global_route.tcl  Global routing, congestion and timing on routes
# ============================================================================

source flow/settings.tcl
set stage_corners $late_corners
source flow/load.tcl
set_thread_count $layout_threads
source_hook global_route

load_clocked_stage repaired
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ============================================================================
# Global route
# ============================================================================

# A route with overflow is kept, so that its congestion map can be read;
# detailed routing refuses it.
global_route -allow_congestion -verbose \
    -guide_file $build_dir/route.guide \
    -congestion_report_file $build_dir/congestion.rpt

# ============================================================================
# Timing on the routes
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair what the routes cost, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The repair's hold buffers crowd the edge strips and the SRAM pin edges,
# where the incremental route leaves some overflow: all nets are routed
# once more with the final cells.
global_route -allow_congestion -congestion_iterations 300 \
    -guide_file $build_dir/route.guide \
    -congestion_report_file $build_dir/congestion.rpt

global_connect
estimate_parasitics -global_routing

# Overflow as the congestion report counts it, for the detailed route's
# entry check
set report [open $build_dir/congestion.rpt]
set overflow [regexp -all {violation type} [read $report]]
close $report
set record [open $build_dir/global_route_overflow.txt w]
puts $record $overflow
close $record
puts "overflow $overflow gcell edges over the adjusted capacity"

# ============================================================================
# Reports
# ============================================================================

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/global_route_hold.txt

save_stage global_route
