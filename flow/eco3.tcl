# ============================================================================
# eco3.tcl  Force words kept after the last atom, chain word held
# ============================================================================

# Environment: ECO_START (routed release 1.2 database), BUILD_DIR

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

proc driver_cell {net} {
    return [[driver_of $net] getInst]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![regexp "^${pattern}_ASAP7_75t_\\w+\$" [master_of $inst]]} {
        error "[$inst getName] is [master_of $inst], not $pattern"
    }
}

# The database keeps the brackets of a bus register escaped in its name
proc find_cell {name} {
    set inst [[block] findInst [string map {\[ \\[ \] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc register_output {name} {
    return [pin_net [find_cell $name] QN]
}

# Loads of a net of one master kind, with the pin that reads it
proc loads_of {net pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp "^${pattern}_ASAP7_75t_\\w+\$" [master_of $inst]]} {
            lappend found $inst [[$iterm getMTerm] getName]
        }
    }
    return $found
}

# The net through buffers and inverters up to a register output: the output
# net and the parity of the inverters, or an error
proc register_behind {net depth} {
    set inversions 0
    for {set step 0} {$step <= $depth} {incr step} {
        set inst [driver_cell $net]
        set master [master_of $inst]
        if {[regexp {^(SDFH|DFFH)} $master]} {
            return [list $inst $inversions]
        }
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^BUF} $master]} {
            break
        }
        set net [pin_net $inst A]
    }
    error "[$net getName] reaches no register through buffers and inverters"
}

# A net equal to a register's QN output (inverted 0) or to its complement,
# the register's value (inverted 1)
proc expect_register {net register inverted} {
    lassign [register_behind $net 4] found inversions
    if {$found ne [find_cell $register] || $inversions % 2 != $inverted} {
        error "[$net getName] reads [$found getName] with $inversions inversions, not $register"
    }
}

set added {}
set touched {}

proc new_cell {master name} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot add $name"
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    lappend ::touched $net
    return $net
}

proc attach {inst pin net} {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

proc reattach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    foreach changed [list $old $net] {
        if {[lsearch -exact $::touched $changed] < 0} {
            lappend ::touched $changed
        }
    }
}

# ============================================================================
# Force stream: the drop term
# ============================================================================

# The drop term is one AND3 of force_enable, head_valid and the mismatch,
# where the mismatch is a NAND2 of the index and parity compare (an AND5)
# and the lower part of force_expected < atom_count. The upper part of that
# compare, on bit 9, is an OR term of an OA211 feeding the AND5.
set head_valid {u_stream_ctrl.u_force_skid.head_valid$_DFFE_PP_}
set force_enable {u_step_ctrl.force_enable$_DFFE_PP_}
set expected_top {u_stream_ctrl.force_expected[9]$_DFFE_PP_}
set count_top {u_step_ctrl.g_param[0].g_mapped.working_value[9]$_DFF_P_}

set drop_cells {}
foreach iterm [[register_output $head_valid] getITerms] {
    set inverter [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^INV} [master_of $inverter]]} {
        continue
    }
    foreach {inst pin} [loads_of [pin_net $inverter Y] AND3x\\w+] {
        lappend drop_cells $inst
    }
}
if {[llength $drop_cells] != 1} {
    error "[llength $drop_cells] AND3 cells read head_valid, expected the drop term alone"
}
set drop_cell [lindex $drop_cells 0]

set mismatch_pin ""
set enable_pin ""
foreach pin {A B C} {
    set net [pin_net $drop_cell $pin]
    set master [master_of [driver_cell $net]]
    if {[regexp {^NAND2} $master]} {
        set mismatch_pin $pin
    } elseif {![catch {expect_register $net $force_enable 1}]} {
        set enable_pin $pin
    }
}
if {$mismatch_pin eq "" || $enable_pin eq ""} {
    error "[$drop_cell getName] does not read force_enable and a NAND2 mismatch"
}
set mismatch [pin_net $drop_cell $mismatch_pin]
set mismatch_cell [driver_cell $mismatch]

set compare_cell ""
set lower_part ""
foreach pin {A B} {
    set net [pin_net $mismatch_cell $pin]
    if {[regexp {^AND5} [master_of [driver_cell $net]]]} {
        set compare_cell [driver_cell $net]
    } else {
        set lower_part $net
    }
}
if {$compare_cell eq "" || $lower_part eq ""} {
    error "[$mismatch_cell getName] is not the NAND2 of an AND5 compare and the lower count compare"
}
set upper_cell [driver_cell [pin_net $compare_cell A]]
expect_master $upper_cell OA211x\\d+
set count_bit [pin_net $upper_cell A1]
set expected_bit [pin_net $upper_cell A2]
expect_register $count_bit $count_top 1
expect_register $expected_bit $expected_top 0
expect_register [pin_net $drop_cell $enable_pin] $force_enable 1
puts "eco3     drop term [$drop_cell getName], mismatch [$mismatch getName] at $mismatch_pin, lower compare [$lower_part getName]"

# The drop term takes the mismatch only while force_expected < atom_count:
# (count[9] | !expected[9]) & lower compare & mismatch
set wanted_cell [new_cell OA211x2_ASAP7_75t_R u_stream_ctrl.eco3_drop_gate]
set wanted_net  [new_net u_stream_ctrl.eco3_mismatch_wanted]
attach $wanted_cell A1 $count_bit
attach $wanted_cell A2 $expected_bit
attach $wanted_cell B  $lower_part
attach $wanted_cell C  $mismatch
attach $wanted_cell Y  $wanted_net
reattach $drop_cell $mismatch_pin $wanted_net
set placed_at [list $wanted_cell $drop_cell]

# ============================================================================
# Chain: own-step state
# ============================================================================

# Both state bits have an OAI22 next state with the enable folded in. The
# shared term at B2 of bit 0 and B1 of bit 1 is the leave condition, which
# in DONE is a START, a combination, a superseded step or the core down.
# A2 of bit 1 is !(active & !start).
set state0 {u_reduce_unit.u_chain.own_state[0]$_DFFE_PP_}
set state1 {u_reduce_unit.u_chain.own_state[1]$_DFFE_PP_}
set state0_flop [find_cell $state0]
set state1_flop [find_cell $state1]
set state0_out  [register_output $state0]
set state1_out  [register_output $state1]
set next0_net   [pin_net $state0_flop D]
set next1_net   [pin_net $state1_flop D]
set next0_cell  [driver_cell $next0_net]
set next1_cell  [driver_cell $next1_net]
expect_master $next0_cell OAI22x\\d+
expect_master $next1_cell OAI22x\\d+
set leave [pin_net $next0_cell B2]
if {[pin_net $next1_cell B1] ne $leave} {
    error "the next states of own_state do not share their leave term"
}
if {[pin_net $next0_cell B1] ne $state0_out || [pin_net $next1_cell B2] ne $state1_out} {
    error "the next states of own_state do not hold their own bits"
}
set running_not [pin_net $next1_cell A2]
expect_master [driver_cell $running_not] INVx\\d+

# !own_done is a NAND2 of state bit 1 (through an inverter) and !bit 0
set done_not {}
foreach {inst pin} [loads_of $state0_out NAND2x\\w+] {
    foreach other {A B} {
        if {$other ne $pin && ![catch {expect_register [pin_net $inst $other] $state1 1}]} {
            lappend done_not [pin_net $inst Y]
        }
    }
}
if {[llength $done_not] != 1} {
    error "[llength $done_not] NAND2 cells of the own_state bits give !own_done, expected one"
}
set done_not [lindex $done_not 0]
puts "eco3     own_state next [$next0_cell getName] [$next1_cell getName], leave [$leave getName], !own_done [$done_not getName]"

# DONE goes to ENDED (3) instead of NONE on a combination or a superseded
# step: in DONE, bit 1 holds unless a START comes, and bit 0 sets on the
# leave term, both only while the copy is active.
set done_kept_cell [new_cell NOR2x1_ASAP7_75t_R u_reduce_unit.u_chain.eco3_done_gate]
set done_kept      [new_net u_reduce_unit.u_chain.eco3_done_kept]
attach $done_kept_cell A $running_not
attach $done_kept_cell B $done_not
attach $done_kept_cell Y $done_kept

set next1_cell_new [new_cell OR2x2_ASAP7_75t_R u_reduce_unit.u_chain.eco3_state1_gate]
set next1_new      [new_net u_reduce_unit.u_chain.eco3_state1_next]
attach $next1_cell_new A $next1_net
attach $next1_cell_new B $done_kept
attach $next1_cell_new Y $next1_new
reattach $state1_flop D $next1_new

set next0_cell_new [new_cell AO21x1_ASAP7_75t_R u_reduce_unit.u_chain.eco3_state0_gate]
set next0_new      [new_net u_reduce_unit.u_chain.eco3_state0_next]
attach $next0_cell_new A1 $done_kept
attach $next0_cell_new A2 $leave
attach $next0_cell_new B  $next0_net
attach $next0_cell_new Y  $next0_new
reattach $state0_flop D $next0_new
lappend placed_at $next1_cell_new $state1_flop $next0_cell_new $state0_flop $done_kept_cell $state1_flop

# ============================================================================
# Chain: hold of a newer arriving word
# ============================================================================

# The hold term without a send is an OA211: (done-and-newer | running) &
# (tag compare & !held_valid) & (arriving & combining). Its A1 is an AOI21
# of !own_done and two tag terms whose AND is "same tag".
set done_newer ""
foreach {inst pin} [loads_of $done_not AOI21x\\w+] {
    if {$pin eq "B"} {
        set done_newer $inst
    }
}
if {$done_newer eq ""} {
    error "no AOI21 of !own_done gives done-and-newer"
}
set hold_cells [loads_of [pin_net $done_newer Y] OA211x\\w+]
if {[llength $hold_cells] != 2 || [lindex $hold_cells 1] ne "A1"} {
    error "done-and-newer does not reach the A1 pin of one OA211"
}
set hold_cell [lindex $hold_cells 0]
set tag_low  [pin_net $done_newer A1]
set tag_high [pin_net $done_newer A2]
puts "eco3     hold term [$hold_cell getName], done-and-newer [$done_newer getName]"

# ENDED and newer: !(same tag | !bit 1 | !bit 0)
set ended_cell [new_cell AOI211x1_ASAP7_75t_R u_reduce_unit.u_chain.eco3_ended_gate]
set ended_net  [new_net u_reduce_unit.u_chain.eco3_ended_newer]
attach $ended_cell A1 $tag_low
attach $ended_cell A2 $tag_high
attach $ended_cell B  $state1_out
attach $ended_cell C  $state0_out
attach $ended_cell Y  $ended_net

set term_cell [new_cell OR2x2_ASAP7_75t_R u_reduce_unit.u_chain.eco3_hold_gate]
set term_net  [new_net u_reduce_unit.u_chain.eco3_hold_term]
attach $term_cell A [pin_net $done_newer Y]
attach $term_cell B $ended_net
attach $term_cell Y $term_net
reattach $hold_cell A1 $term_net
lappend placed_at $ended_cell $hold_cell $term_cell $hold_cell

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts on the cell that it drives, and legalizing takes the
# nearest free site with every start cell locked
remove_fillers
foreach {inst target} $placed_at {
    lassign [$target getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [[block] getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose
foreach {inst target} $placed_at {
    lassign [$inst getLocation] x y
    lassign [$target getLocation] tx ty
    puts [format "eco3     placed %s at %.3f %.3f, %.3f um from %s" [$inst getName] [microns $x] [microns $y] \
        [microns [expr {abs($x - $tx) + abs($y - $ty)}]] [$target getName]]
}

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
puts "eco3     [llength $added] cells added, 0 removed, [llength $touched] nets to route"

set listing [open $build_dir/eco_nets.txt w]
foreach net $touched {
    puts $listing [$net getName]
}
close $listing

set listing [open $build_dir/eco_cells.txt w]
foreach inst $added {
    puts $listing "[$inst getName] [master_of $inst]"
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
set setup_report [open $build_dir/eco_setup.txt w]
set hold_report  [open $build_dir/eco_hold.txt w]
close $setup_report
close $hold_report
foreach inst $added {
    set output [$inst findITerm Y]
    report_checks -path_delay max -through $output -fields {slew capacitance fanout} >> $build_dir/eco_setup.txt
    report_checks -path_delay min -through $output -fields {slew capacitance fanout} >> $build_dir/eco_hold.txt
}
