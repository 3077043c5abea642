# ============================================================================
# views.tcl  Hand-off views of the ICU from its layout
# ============================================================================

# One session writes the abstract, the netlist and the parasitics (VIEW =
# layout); one session per corner writes that corner's Liberty (VIEW = SS,
# TT or FF), so that no view takes another corner's delays, and one per
# corner its mean clock arrival (VIEW = arrival_SS and so on).

source flow/settings.tcl

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set layout_db $::env(LAYOUT_DB)
set views_sdc $::env(VIEWS_SDC)

set corner_names [dict create SS slow TT typical FF fast]
set arrival_corner ""
regexp {^arrival_(.*)$} $view -> arrival_corner
if {$view ne "layout"} {
    set name [expr {$arrival_corner ne "" ? $arrival_corner : $view}]
    if {![dict exists $corner_names $name]} {
        error "VIEW is $view, not layout, SS, TT, FF or arrival_ with one of these"
    }
    set stage_corners [list [dict get $corner_names $name]]
}
source flow/load.tcl
file mkdir $views_dir

# The driving cell of the clock port would enter every arc of the model
set text [read [set channel [open $views_sdc]]]
close $channel
if {[regexp -line {^\s*set_driving_cell} $text]} {
    error "$views_sdc holds set_driving_cell, which the timing views must not carry"
}

read_db $layout_db
source $platform_dir/setRC.tcl

# ============================================================================
# Abstract and netlist
# ============================================================================

# Every occupied layer is blocked over the die, so that a parent routes
# only to the pins; the supply pins on M9 stay open.
if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $views_dir/$design.v
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so each corner's file comes
# from the same extraction and carries the same values.
if {$view eq "layout"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner [dict keys $corner_names] {
        write_spef $views_dir/${design}_$corner.spef
    }
    exit
}

# ============================================================================
# Mean clock arrival of one corner
# ============================================================================

# The node's tree must deliver each clock to a copy's port this much ahead
# of the node's own registers. It is measured as the macro's own sign-off
# measures it, with the functional constraints and their port drivers, and
# the pair's constraints read it as the latency of their port clocks.
if {$arrival_corner ne ""} {
    set ::clock_tree_built 1
    read_sdc constraints/icu_func.sdc
    read_spef $views_dir/${design}_$arrival_corner.spef
    set_propagated_clock [all_clocks]

    set file [open $views_dir/${design}_${arrival_corner}_arrival.tcl w]
    puts $file "# ============================================================================"
    puts $file "# ${design}_${arrival_corner}_arrival.tcl  Mean register clock arrival, written by views.tcl"
    puts $file "# ============================================================================"
    puts $file ""
    puts $file "# From $layout_db at $arrival_corner, in ps"
    foreach clock {core_clk fab_clk} {
        set mean [mean_clock_arrival $clock]
        if {$mean <= 0.0} {
            error "$clock has no measured arrival at $arrival_corner"
        }
        puts $file [format "set copy_arrival(%s) %.1f" $clock $mean]
        puts [format "arrival  %-8s %s %7.1f ps" $clock $arrival_corner $mean]
    }
    close $file
    exit
}

# ============================================================================
# Liberty of one corner
# ============================================================================

# The constraints come before the parasitics, whose loads they would
# otherwise overrule.
set ::clock_tree_built 1
read_sdc $views_sdc

# As in the layout, scan_en is timed on each clock but never from one clock
# into registers of the other, which is no path of either mode.
set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
read_spef $views_dir/${design}_$view.spef
set_propagated_clock [all_clocks]

set corner [dict get $corner_names $view]
write_timing_model -corner $corner -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib

report_worst_slack -max
report_worst_slack -min
