# ============================================================================
# eco2.tcl  DONE cause gated by the core reset mark
# ============================================================================

# Environment: ECO_START (routed release 1.1 database), BUILD_DIR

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

set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

proc register_output {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    return [[$inst findITerm QN] getNet]
}

# True when a register's output reaches the net through at most two gates
proc reads_register {net register depth} {
    if {$net eq $register} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    set driver [driver_of $net]
    foreach {pin input} [input_nets [$driver getInst]] {
        if {[reads_register $input $register [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# The next state of IRQ_STATUS.DONE
# ============================================================================

# Synthesis made the next state one AND-OR gate: the hold term reads the
# register itself, the set term is the fabric reset and the step end load.
set done_flop [[block] findInst {u_reg_block.irq_status\[0\]$_DFFE_PP_}]
if {$done_flop eq "NULL"} {
    error "no register u_reg_block.irq_status\[0\]"
}
set next_state [driver_of [[$done_flop findITerm D] getNet]]
set next_gate  [$next_state getInst]
set gate_master [[$next_gate getMaster] getName]
if {![regexp {^AO32x\d_ASAP7_75t_\w+$} $gate_master]} {
    error "the next state of IRQ_STATUS.DONE comes from $gate_master, not an AO32"
}
set pins [input_nets $next_gate]
set own_state [register_output {u_reg_block.irq_status\[0\]$_DFFE_PP_}]
set hold_term [lmap pin {A1 A2 A3} { dict get $pins $pin }]
if {![reads_register [dict get $pins A2] $own_state 1] && ![reads_register [dict get $pins A3] $own_state 1]} {
    error "the A term of [$next_gate getName] does not hold IRQ_STATUS.DONE"
}

# The set term is B1 and B2: one is the fabric reset, which the hold term
# shares, the other the end load of a step result
set set_pin ""
foreach pin {B1 B2} {
    if {[lsearch -exact $hold_term [dict get $pins $pin]] < 0} {
        set set_pin $pin
    }
}
if {$set_pin eq ""} {
    error "no pin of the set term of [$next_gate getName] is the end load alone"
}
set end_load [dict get $pins $set_pin]
set step_busy [register_output {u_reg_block.step_busy$_DFFE_PP_}]
if {![reads_register $end_load $step_busy 2]} {
    error "[$end_load getName] at $set_pin of [$next_gate getName] does not read step_busy"
}
puts "eco2     next state of IRQ_STATUS.DONE: [$next_gate getName] $gate_master, end load [$end_load getName] at $set_pin"

# ============================================================================
# The core reset mark
# ============================================================================

# The register block's core reset is the output of the kept bypass mux of
# the fabric-side synchronizer, high while the core runs, so it is the
# complement of core_down.
set core_mux [[block] findInst u_fab_core_reset.u_bypass_mux]
if {$core_mux eq "NULL"} {
    error "no cell u_fab_core_reset.u_bypass_mux"
}
set core_running [[$core_mux findITerm Y] getNet]
set core_loads 0
foreach iterm [$core_running getITerms] {
    if {[$iterm isInputSignal] && [string match u_reg_block.* [[$iterm getInst] getName]]} {
        incr core_loads
    }
}
if {$core_loads == 0} {
    error "[$core_running getName] reaches no cell of the register block"
}
puts "eco2     core reset mark: [$core_running getName], $core_loads loads in the register block"

# ============================================================================
# The gate
# ============================================================================

# end_load && !core_down, into the set pin only; the step state and the
# other causes keep reading the end load as before
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set gate [odb::dbInst_create [block] $and_master u_reg_block.eco2_done_set]
set gated [odb::dbNet_create [block] u_reg_block.eco2_done_gated]
[$gate findITerm A] connect $end_load
[$gate findITerm B] connect $core_running
[$gate findITerm Y] connect $gated
[$next_gate findITerm $set_pin] disconnect
[$next_gate findITerm $set_pin] connect $gated
set touched [list $end_load $core_running $gated]

# ============================================================================
# Placement
# ============================================================================

# The gate starts on the cell that it drives, and legalizing takes the
# nearest free site with every start cell locked
remove_fillers
lassign [$next_gate getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED

set held {}
foreach inst [[block] getInsts] {
    if {$inst ne $gate} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose
lassign [$gate getLocation] gx gy
puts [format "eco2     placed %s at %.3f %.3f, %.3f um from %s" [$gate getName] [microns $gx] [microns $gy] \
    [microns [expr {abs($gx - $x) + abs($gy - $y)}]] [$next_gate getName]]

filler_placement $filler_cells
global_connect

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
puts "eco2     1 cell added, 0 removed, [llength $touched] nets to route"

set listing [open $build_dir/eco_nets.txt w]
foreach net $touched {
    puts $listing [$net getName]
}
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
report_checks -path_delay max -through [$gate findITerm Y] -fields {slew capacitance fanout} > $build_dir/eco_setup.txt
report_checks -path_delay min -through [$gate findITerm Y] -fields {slew capacitance fanout} > $build_dir/eco_hold.txt
