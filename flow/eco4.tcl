# ============================================================================
# eco4.tcl  Result registers loaded by the gated end load
# ============================================================================

# Environment: ECO_START (routed release 1.3 database), BUILD_DIR

source flow/settings.tcl
set stage_corners $late_corners
source flow/load.tcl
set_thread_count $layout_threads
source_hook eco

read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc find_cell {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![regexp "^${pattern}_ASAP7_75t_\\w+\$" $master]} {
        error "[$inst getName] is $master, not $pattern"
    }
}

# ============================================================================
# The result registers' clock gate
# ============================================================================

# Synthesis made the gate's enable one OR2 of the fabric reset and the
# end load of a step result
set result_gate [find_cell u_reg_block.u_result_gate.u_icg]
set enable      [pin_net $result_gate ENA]
set enable_cell [driver_cell $enable]
expect_master $enable_cell OR2x\\d+

# The end load gated by the core reset mark, which the DONE cause already
# reads: an AND2 of the end load and the fabric-side core reset
set done_set [find_cell u_reg_block.eco2_done_set]
expect_master $done_set AND2x\\d+
set end_load     [pin_net $done_set A]
set core_running [pin_net $done_set B]
set gated        [pin_net $done_set Y]
if {[driver_cell $core_running] ne [find_cell u_fab_core_reset.u_bypass_mux]} {
    error "[$done_set getName] B does not read the fabric-side core reset"
}

set load_pin ""
foreach pin {A B} {
    if {[pin_net $enable_cell $pin] eq $end_load} {
        set load_pin $pin
    }
}
if {$load_pin eq ""} {
    error "[$enable_cell getName] does not read the end load [$end_load getName]"
}
puts "eco4     result gate enable [$enable_cell getName], end load [$end_load getName] at $load_pin, gated end load [$gated getName]"

# ============================================================================
# The change
# ============================================================================

# The enable pin moves to the gated end load; the step state and the
# ITER_CAP cause keep the end load, since the core reset wins in both
set iterm [$enable_cell findITerm $load_pin]
$iterm disconnect
$iterm connect $gated
set touched [list $end_load $gated]

# The registers that each remaining reader of the end load reaches within
# three gates, for the log
proc registers_after {inst depth} {
    if {[regexp {^(SDFH|DFFH|ICG)} [[$inst getMaster] getName]]} {
        return [list [$inst getName]]
    }
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend found {*}[registers_after [$load getInst] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

foreach iterm [$end_load getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        puts "eco4     end load still read by [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName],\
            before [join [registers_after $inst 3] {, }]"
    }
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco4     0 cells added, 0 removed, 1 pin moved, [llength $touched] nets to route"

set listing [open $build_dir/eco_nets.txt w]
foreach net $touched {
    puts $listing [$net getName]
}
close $listing

set listing [open $build_dir/eco_cells.txt w]
puts $listing [$enable_cell getName]
puts $listing [$done_set getName]
close $listing

detailed_route -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1 {*}$route_limits

save_stage routed

# ============================================================================
# Timing on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/routed_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/routed_hold.txt
report_checks -path_delay max -through [$enable_cell findITerm Y] -fields {slew capacitance fanout} > $build_dir/eco_setup.txt
report_checks -path_delay min -through [$enable_cell findITerm Y] -fields {slew capacitance fanout} > $build_dir/eco_hold.txt
