# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

source flow/load.tcl
load_stage global_place

# ============================================================================
# Scan flops by clock
# ============================================================================

# Follows a net back through buffers, inverters and clock gates to the
# port or register that drives it.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return [list none ""]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

set flops [dict create]
set clock_of [dict create]
foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port"} {
        error "[$inst getName] has no clock from a port"
    }
    dict lappend flops $clock $inst
    dict set clock_of $inst $clock
}

# A synchronizer's first stage samples another clock or an asynchronous
# input. No chain may end there, since its output is then the scan output.
proc is_first_stage {inst} {
    set clock [dict get $::clock_of $inst]
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only] {
        set name [get_full_name $start]
        set cut [string last / $name]
        if {$cut < 0} {
            if {$name in $::asynchronous_inputs} {
                return 1
            }
            continue
        }
        set from [[block] findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$from ne "NULL" && [dict exists $::clock_of $from] && [dict get $::clock_of $from] ne $clock} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Order
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock's flops are cut into stripes of equal count from south to
# north, one chain a stripe. A chain runs west along the lower half of its
# stripe and back east along the upper half, so both ends face the scan
# pins on the east edge.
proc order_chains {insts count} {
    set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 2 $placed]
    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $placed $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set outward [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
        set back    [lsort -integer -index 1 [lrange $stripe $middle end]]
        lappend chains [lmap entry [concat $outward $back] { lindex $entry 0 }]
    }
    return $chains
}

# Moves the last flop that is no first stage to the end of the chain
proc end_clear {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $chain $index]]} {
            return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
    }
    error "a chain holds first stages only"
}

set chains [dict create]
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $fab_scan_chains} {
        lappend core_chains $chain
    }
}
foreach {clock numbers} [list core_clk $core_chains fab_clk $fab_scan_chains] {
    if {![dict exists $flops $clock]} {
        error "no scan flops on $clock"
    }
    foreach number $numbers chain [order_chains [dict get $flops $clock] [llength $numbers]] {
        dict set chains $number [end_clear $chain]
    }
}

# ============================================================================
# Stitching
# ============================================================================

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName].QN]
        $iterm connect $net
    }
    return $net
}

# The scan output ports are tied low in the RTL: the tie cell goes, and
# the port joins the last flop's output.
proc join_output {name net} {
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {![string match TIE* [[$inst getMaster] getName]]} {
                error "$name is driven by [$inst getName], not by a tie cell"
            }
            $iterm disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
        $bterm disconnect
        odb::dbNet_destroy $old
    }
    $bterm connect $net
}

set report [open $build_dir/scan_chains.txt w]
dict for {number chain} $chains {
    set previous [port_net "scan_in\[$number\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }
    join_output "scan_out\[$number\]" $previous
    set clock [dict get $clock_of [lindex $chain 0]]
    puts [format "chain    %2d  %-8s %5d flops  from %s to %s" $number $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    foreach inst $chain {
        puts $report "$number [dict get $clock_of $inst] [$inst getName]"
    }
}
close $report

save_stage scan_stitch
