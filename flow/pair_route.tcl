# ============================================================================
# pair_route.tcl  Top nets of the pair, final database and parasitics
# ============================================================================

source flow/load.tcl
source_hook pair_route

read_db $build_dir/pair_floorplan.odb
read_liberty $::env(COPY_LIB)
source $platform_dir/setRC.tcl

# ============================================================================
# Routing
# ============================================================================

# Every top net joins pins that touch: a port on its copy's pin, or a north
# pin of the south copy on the south pin of the north copy. The router only
# has to confirm each join within the pin shapes.
set_routing_layers -signal [join $signal_layers -]
global_route -guide_file $build_dir/pair_route.guide
detailed_route -output_drc $build_dir/pair_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/pair_$net.rpt
}
drt::check_drc -output_file $build_dir/pair_final_drc.rpt

save_stage pair_routed
save_stage final
write_verilog $build_dir/final.v

# Views for the GDS merge: the copies' own layout replaces their abstract
set listing [open $build_dir/gds_inputs.txt w]
foreach file [list $tech_lef $::env(COPY_LEF)] {
    puts $listing "lef $file"
}
puts $listing "gds $::env(COPY_GDS)"
close $listing

# ============================================================================
# Timing on the copies' views
# ============================================================================

# The constraints come before the parasitics file, whose loads they would
# otherwise overrule
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_sdc constraints/icu_pair_func.sdc
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $build_dir/pair_route_setup.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/pair_route_hold.txt
