# ============================================================================
# global_place.tcl  Timing-driven global placement with entry checks
# ============================================================================

source flow/load.tcl
load_stage scan_swap
source_hook global_place

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Entry checks
# ============================================================================

# Every endpoint timed, every port with its delay, no loop
with_output_to_variable report {check_setup -verbose}
if {[string trim $report] ne ""} {
    puts $report
    error "constraints leave parts of the design untimed"
}

# Macros fixed inside the core, pins east or west, none on another
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$macro getOrient] ni {R0 MY}} {
        error "macro $name is turned [$macro getOrient]; its pins must face east or west"
    }
    foreach other $macros {
        set with [$other getBBox]
        if {$other ne $macro
            && [$box xMin] < [$with xMax] && [$with xMin] < [$box xMax]
            && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
}

# Every supply pin on its net
global_connect
set unpowered 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "$unpowered supply pins are not connected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/global_place_$net.rpt
}

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage global_place
write_verilog -remove_cells [list $tap_master] $build_dir/global_place.v
