# ============================================================================
# finish.tcl  Antenna check, final database and parasitics
# ============================================================================

source flow/settings.tcl
set stage_corners $late_corners
source flow/load.tcl
set_thread_count $layout_threads
source_hook finish

read_db $build_dir/routed.odb
source $platform_dir/setRC.tcl

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF states no antenna rules and its library has no
# diode, so a violation here stops the stage.
set antennas [check_antennas -report_file $build_dir/antennas.rpt]
puts "antennas $antennas nets over the ratios"
if {$antennas > 0} {
    error "$antennas nets break the antenna rules"
}

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/final_$net.rpt
}
drt::check_drc -output_file $build_dir/final_drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final
write_verilog -remove_cells [list $tap_master] $build_dir/final.v

# Views for the GDS merge
set listing [open $build_dir/gds_inputs.txt w]
foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $listing "lef $file"
}
foreach file $cell_gds {
    puts $listing "gds $file"
}
close $listing

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The constraints come before the parasitics file, whose loads they would
# otherwise overrule
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_constraints
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/final_hold.txt
