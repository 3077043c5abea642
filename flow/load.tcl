# ============================================================================
# load.tcl  Libraries, layers and helpers shared by the stages
# ============================================================================

source flow/settings.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The SRAMs' typical view serves every corner. The timer takes a library
# name once, so each further corner reads a copy under its own name.
proc corner_macro_libs {corner first} {
    if {$first} {
        return $::macro_libs
    }
    set folder $::build_dir/libs/$corner
    file mkdir $folder
    set copies {}
    foreach file $::macro_libs {
        set name [file rootname [file tail $file]]
        set source [open $file]
        set text [read $source]
        close $source
        regsub "^library\\($name\\)" $text "library(${name}_$corner)" text
        set copy [open $folder/[file tail $file] w]
        puts -nonewline $copy $text
        close $copy
        lappend copies $folder/[file tail $file]
    }
    return $copies
}

# The slow corner alone, or the corners that a stage names in
# stage_corners before it sources this file
if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        set first [expr {$corner eq [lindex $stage_corners 0]}]
        foreach file [concat [cell_libs [dict get $kit_corners $corner]] [corner_macro_libs $corner $first]] {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [concat [cell_libs SS] $macro_libs] {
        read_liberty $file
    }
}
set_dont_use $dont_use

# ============================================================================
# Helpers
# ============================================================================

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

# Reads the constraints of the functional mode, with scan_en left free so
# that the shift paths get hold repair in the layout as well.
proc read_constraints {} {
    read_sdc constraints/icu_func.sdc
    source constraints/icu_layout.sdc

    # scan_en carries an input delay on each clock, so that the shift paths
    # of both are timed. A delay on one clock into registers of the other
    # is no path of either mode, and behind the tree the crossing bound
    # would count the fabric tree's latency against the core enables.
    set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
}

# Defaults for what a stage's hook may state in its tool's own terms: the
# bounds of the clock tree and of the detailed route, the layers of a net,
# and the check of a global route against the full tracks
set tree_limits  {}
set route_limits {}

proc keep_net_layers {net layers} {}

proc routes_within_tracks {} {
    return 0
}

# A stage's hook holds what only the tool that runs it understands
proc source_hook {stage} {
    if {[info exists ::env(HOOKS)] && [file exists $::env(HOOKS)/$stage.tcl]} {
        source $::env(HOOKS)/$stage.tcl
    }
}

proc save_stage {stage} {
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_constraints
    source $::platform_dir/setRC.tcl
}

# Loads a stage behind the clock tree. The port budgets then count from the
# tree's mean arrival, so the constraints are read once the wires are
# priced: from the placement, or from the global routes where they exist.
proc load_clocked_stage {stage {parasitics placement}} {
    read_db $::build_dir/$stage.odb
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set ::clock_tree_built 1
    estimate_parasitics -$parasitics
    read_constraints
    set_propagated_clock [all_clocks]
}
