# ============================================================================
# repair.tcl  Setup and hold repair behind the clock tree
# ============================================================================

source flow/settings.tcl
set stage_corners $late_corners
source flow/load.tcl
set_thread_count $layout_threads
source_hook repair

# The port budgets now count from the tree's mean arrival
load_clocked_stage cts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

# Setup at both corners, then hold at both, the fast one binding
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/repaired_$net.rpt
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/repaired_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/repaired_hold.txt

save_stage repaired
