# ============================================================================
# handoff_sdc.tcl  Constraints of one mode as the integrator reads them
# ============================================================================

# Environment: PLATFORM_DIR, LAYOUT_DB, SPEF_FILE, MODE (func or shift),
# SDC_OUT

# The project's constraints count the port budgets from the macro's mean
# clock arrival through a helper of the sign-off tools. Read once on the
# final layout at SS and written out again, they name the reference
# register of each budget and need no helper.

source flow/settings.tcl

set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
}

foreach file [concat [cell_libs SS] $macro_libs] {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/icu_$mode.sdc
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
report_worst_slack -max
report_worst_slack -min
