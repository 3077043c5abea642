# ============================================================================
# eco.tcl  Functional ECO on the routed release 1.0 macro
# ============================================================================

# Environment: ECO_START (routed start database), ECO_PATCH (written by
# eco_cones.py), ECO_SCAN_ORDER (chains of the start), BUILD_DIR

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

set db      [ord::get_db]
set added   {}
set removed 0
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# The database keeps the brackets of a name escaped
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc unique_name {name kind} {
    set name [escaped $name]
    regsub {(^|\.)_(\d+)_$} $name {\1eco_\2} name
    set base $name
    set count 0
    while {[[block] find$kind $name] ne "NULL"} {
        set name ${base}_[incr count]
    }
    return $name
}

# ============================================================================
# Patch description
# ============================================================================

set registers {}
set changed   {}
set cells     {}
set pins      {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
        register { lappend registers [lrange $fields 1 2] }
        changed  { lappend changed   [lrange $fields 1 2] }
        cell     { lappend cells     [lrange $fields 1 2] }
        pin      { lappend pins      [lrange $fields 1 3] }
        default  { error "unreadable patch line '$line'" }
    }
}
close $patch
puts "eco      [llength $registers] new registers, [llength $changed] changed, [llength $cells] cells to copy"

# ============================================================================
# New registers and cells
# ============================================================================

# A new register is the scan twin of its patched cell and keeps its name,
# so that equivalence pairs it with the RTL. Gates get names of their own.
set inst_of [dict create]
foreach entry $registers {
    lassign $entry name master
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        error "no scan twin for $master of $name"
    }
    set inst [odb::dbInst_create [block] [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [escaped $name]]
    dict set inst_of $name $inst
    lappend added $inst
}
foreach entry $cells {
    lassign $entry name master
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create [block] $found [unique_name $name Inst]]
    dict set inst_of $name $inst
    lappend added $inst
}

# ============================================================================
# Connections
# ============================================================================

# A shared net is found by its driver in the start layout. A port's net
# stands behind its input buffer, which every port keeps.
set new_nets [dict create]

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    error "port $name has no input buffer of its own"
}

proc resolve {reference} {
    set kind [lindex [split $reference :] 0]
    set name [join [lrange [split $reference :] 1 end] :]
    switch $kind {
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create [block] [unique_name $name Net]]
            }
            return [dict get $::new_nets $name]
        }
        port {
            return [port_net $name]
        }
        pin {
            set pin  [lindex [split $name :] end]
            set cell [join [lrange [split $name :] 0 end-1] :]
            if {[dict exists $::inst_of $cell]} {
                set inst [dict get $::inst_of $cell]
            } else {
                set inst [[block] findInst $cell]
            }
            if {$inst eq "NULL"} {
                error "no cell $cell in the start layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] [unique_name $cell.$pin Net]]
                [$inst findITerm $pin] connect $net
            }
            return $net
        }
    }
    error "unreadable reference $reference"
}

foreach entry $pins {
    lassign $entry name pin reference
    set net [resolve $reference]
    if {[catch {[[dict get $inst_of $name] findITerm $pin] connect $net} message]} {
        error "$name $pin $reference: $net: $message"
    }
    touch $net
}

# Each changed register takes its new next state; the old one is kept for
# the sweep below
set dead_candidates {}
foreach entry $changed {
    lassign $entry name reference
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    set d [$inst findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        $d disconnect
        lappend dead_candidates $old
        touch $old
    }
    set net [resolve $reference]
    $d connect $net
    touch $net
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ============================================================================
# Unused cells
# ============================================================================

# A gate whose outputs no longer reach a load is removed, and so on back
# towards the registers, which are never removed.
proc unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set dead_candidates [lmap net $dead_candidates { $net getName }]
while {[llength $dead_candidates]} {
    set net [[block] findNet [lindex $dead_candidates 0]]
    set dead_candidates [lrange $dead_candidates 1 end]
    if {$net eq "NULL" || ![unloaded $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram|TAP)} [[$driver getMaster] getName]]} {
        continue
    }
    set outputs_unloaded 1
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {![unloaded $pin_net]} {
                set outputs_unloaded 0
            }
        } else {
            lappend inputs [$pin_net getName]
        }
    }
    if {!$outputs_unloaded} {
        continue
    }
    puts "eco      removed [$driver getName] [[$driver getMaster] getName]"
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
    incr removed
    foreach input $inputs {
        touch [[block] findNet $input]
        lappend dead_candidates $input
    }
}

# ============================================================================
# Scan and clock of the new registers
# ============================================================================

# A new register joins its chain behind its neighbour of the next lower
# index and takes the neighbour's scan enable. Its clock pin joins the
# nearest leaf of the neighbour's clock tree.
proc read_order {file} {
    set order {}
    set listing [open $file]
    foreach line [split [read $listing] "\n"] {
        if {[llength $line] == 3} {
            lappend order $line
        }
    }
    close $listing
    return $order
}

proc neighbour_of {name} {
    if {![regexp {^(.*)\[(\d+)\](\$.*)$} $name -> base index tail]} {
        error "$name has no index to find its neighbour by"
    }
    for {set lower [expr {$index - 1}]} {$lower >= 0} {incr lower -1} {
        set inst [[block] findInst "$base\[$lower\]$tail"]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "$name has no neighbour"
}

proc leaf_buffers {clock} {
    set buffers {}
    foreach net [[block] getNets] {
        if {[string match "clknet_leaf_*_$clock" [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend buffers [$iterm getInst] $net
                }
            }
        }
    }
    return $buffers
}

set order [read_order $::env(ECO_SCAN_ORDER)]
foreach entry $registers {
    set name [lindex $entry 0]
    set inst [dict get $inst_of $name]
    set neighbour [neighbour_of $name]
    set position [lsearch -exact -index 2 $order [string map {\\ {}} [$neighbour getName]]]
    if {$position < 0} {
        error "[$neighbour getName] is in no chain"
    }
    lassign [lindex $order $position] chain clock

    # placed on the neighbour's spot; legalizing moves it next door
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    set next [lindex $order [expr {$position + 1}]]
    if {$next ne "" && [lindex $next 0] == $chain} {
        set next_si [[[block] findInst [lindex $next 2]] findITerm SI]
        set scan_net [$next_si getNet]
        $next_si disconnect
        $next_si connect $output
    } else {
        error "[$neighbour getName] ends chain $chain; the scan-out side is not handled"
    }
    [$inst findITerm SI] connect $scan_net
    touch $scan_net
    touch $output
    set order [linsert $order [expr {$position + 1}] [list $chain $clock $name]]

    set nearest ""
    set best ""
    foreach {buffer net} [leaf_buffers $clock] {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    [$inst findITerm CLK] connect $nearest
    touch $nearest
    puts "eco      $name in chain $chain behind [$neighbour getName], clock [$nearest getName]"
}

set listing [open $build_dir/scan_order.txt w]
foreach entry $order {
    puts $listing $entry
}
close $listing
foreach chain [lsort -integer -unique [lmap entry $order { lindex $entry 0 }]] {
    puts "eco      chain $chain [llength [lsearch -all -index 0 $order $chain]] flops"
}

# ============================================================================
# Placement
# ============================================================================

# A gate starts at the mean place of the start cells on its nets, or of the
# new registers; legalizing then finds free sites nearby with every start
# cell locked.
proc start_place {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                lassign [$cell getLocation] cx cy
                lappend xs $cx
                lappend ys $cy
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

remove_fillers
set pending {}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend pending $inst
    }
}
for {set round 0} {[llength $pending] && $round < 20} {incr round} {
    set left {}
    foreach inst $pending {
        set place [start_place $inst]
        if {[llength $place]} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        } else {
            lappend left $inst
        }
    }
    set pending $left
}
if {[llength $pending]} {
    error "[llength $pending] new cells have no placed neighbour"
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
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco      placed %-50s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

filler_placement $filler_cells
global_connect

# ============================================================================
# Routing of the changed nets
# ============================================================================

# Only the touched nets lose their wires; the router keeps every other one.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco      [llength $added] cells added, $removed removed, [dict size $touched] nets to route"

set listing [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $listing $name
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
