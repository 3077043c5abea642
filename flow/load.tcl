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

foreach file [concat [cell_libs SS] $macro_libs] {
    read_liberty $file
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
