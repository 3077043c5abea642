# ============================================================================
# synth.tcl  gatesyn script: RTL to gate netlist at the slow corner
# ============================================================================

# Environment: DESIGN, RTL_LIST (file of sources), SDC_FILE, OUT_DIR and,
# for a level above the macro, BLACKBOXES

source flow/settings.tcl

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Cell libraries first: the first sets the time unit (ps), the macros' is ns.
foreach file [cell_libs SS] {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low -per_port

read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
flow_source $platform_dir/setRC.tcl

# ============================================================================
# Registers
# ============================================================================

# Every register of the RTL keeps its name and polarity, so that the
# sign-off RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, but every cell keeps the path of
# its module in the flat netlist, so that layout can size bands by unit.
set_flatten_separator .
set_keep_hierarchy -all -across

# Synchronizers and clock gates keep their borders, so that no logic joins
# a first stage or the reset bypass multiplexer. A level above the macro
# keeps the hardened ICU as a box and holds none of them.
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach box $::env(BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
if {![llength $boxes]} {
    set_keep_hierarchy reset_sync sync_2ff clock_gate
}

# ============================================================================
# Design
# ============================================================================

set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_file

read_rtl -top $design {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates stay as instantiated, also one whose enable is constant, and
# so do the cells of the reset bypass, whose structure keeps the raw reset
# off the logic while scan_mode is 0
if {![llength $boxes]} {
    set_dont_touch [get_cells -hierarchical u_icg]
    set_dont_touch [get_cells -hierarchical {u_bypass_inv u_bypass_mux}]
}

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort $synth_effort -stages $out_dir/stages

report_results                 > $out_dir/synth_results.txt
report_cell_usage              > $out_dir/synth_cells.txt
report_estimate -path_count 4  > $out_dir/synth_estimate.txt
report_checks -path_count 20   > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/synth.v
