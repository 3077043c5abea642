# ============================================================================
# clock_report.tcl  Clock insertion delay and skew at one corner
# ============================================================================

# Environment: PLATFORM_DIR, LAYOUT_DB, CORNER (SS, TT or FF), BUILD_DIR;
# SPEF_FILE for extracted wires, else the placement's estimate.

source flow/settings.tcl

set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

foreach file [concat [cell_libs $corner] $macro_libs] {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)

# The bad input of the check: one north edge register is clocked straight
# from the clock port, ahead of the tree
if {[info exists ::env(EDGE_FAULT)]} {
    set block [[[ord::get_db] getChip] getBlock]
    set victim ""
    foreach inst [$block getInsts] {
        if {[string match u_ring_north.out_data* [$inst getName]]} {
            set victim $inst
            break
        }
    }
    if {$victim eq ""} {
        error "no north edge register to clock from the port"
    }
    set clock_pin [$victim findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet core_clk]
    puts "fault    [$victim getName] clocked from the core_clk port"
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# The constraints come first, since a later load is timed wrongly until
# the parasitics are read again
set ::clock_tree_built 1
read_sdc constraints/icu_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# ============================================================================
# Arrivals
# ============================================================================

# A pin's arrival is taken midway between its early and late arrival, so the
# 5% derates of the constraints cancel, as in sign-off's own figures.
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        return ""
    }
    return [expr {($late + $early) / 2}]
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_full_name [lindex $clocks 0]]
}

# Register clock pins by clock; the SRAM clock pins are among them
set times    [dict create]
set untimed  {}
set macros   {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clock [clock_of $pin]
    set time [arrival $pin]
    if {$clock eq "" || $time eq ""} {
        lappend untimed [get_full_name $pin]
        continue
    }
    dict set times $clock [get_full_name $pin] $time
    set name [get_full_name $pin]
    set inst [[[[ord::get_db] getChip] getBlock] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend macros [list [get_full_name $pin] $clock $time]
    }
}

# Edge registers: the first registers behind the south pins and the last
# ones ahead of the north pins
proc edge_pins {ports direction} {
    set found {}
    if {$direction eq "in"} {
        foreach end [get_fanout -from [get_ports $ports] -endpoints_only] {
            set inst [get_property $end instance]
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $pin is_register_clock]} {
                    lappend found $pin
                }
            }
        }
    } else {
        foreach start [get_fanin -to [get_ports $ports] -startpoints_only] {
            if {[string first / [get_full_name $start]] >= 0} {
                lappend found $start
            }
        }
    }
    return [lsort -unique $found]
}

# ============================================================================
# Report
# ============================================================================

set report [open $build_dir/clock_report_$corner.txt w]
proc say {line} {
    puts $line
    puts $::report $line
}

say "clock report  corner $corner, wires $wires, layout $::env(LAYOUT_DB)"
say [format "bounds        insertion %d ps, skew %d ps, edge registers %d ps apart" $insertion_bound $skew_bound $edge_match]
say ""
say [format "%-10s %8s %10s %10s %10s %10s" clock pins earliest latest mean skew]

set failed 0
dict for {clock pins} $times {
    set values [dict values $pins]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [format "%-10s %8d %7.1f ps %7.1f ps %7.1f ps %7.1f ps" $clock [llength $values] $low $high $mean [expr {$high - $low}]]
    if {$high > $insertion_bound} {
        say [format "FAIL  %s insertion %.1f ps over %d ps" $clock $high $insertion_bound]
        set failed 1
    }
    if {$high - $low > $skew_bound} {
        say [format "FAIL  %s skew %.1f ps over %d ps" $clock [expr {$high - $low}] $skew_bound]
        set failed 1
    }
    set sorted [lsort -real -index 1 [lmap {pin time} $pins {list $pin $time}]]
    foreach {end entries} [list earliest [lrange $sorted 0 2] latest [lreverse [lrange $sorted end-2 end]]] {
        foreach entry $entries {
            say [format "    %-8s %7.1f ps  %s" $end [lindex $entry 1] [lindex $entry 0]]
        }
    }
}

say ""
say "SRAM clock pins"
foreach entry [lsort -index 0 $macros] {
    lassign $entry pin clock time
    say [format "    %-24s %-9s %7.1f ps" $pin $clock $time]
}

# Edge registers of core_clk against each other and against the mean
# arrival of the registers, which the port budgets count from. The south
# pins' minimum input delay assumes that no north edge register is clocked
# more than edge_match ahead of that mean (the specification's section 15.2).
say ""
set core [dict get $times core_clk]
set macro_pins [lmap entry $macros { lindex $entry 0 }]
set register_times [lmap {pin time} $core { if {$pin in $macro_pins} continue; set time }]
set core_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
say [format "mean arrival of the core_clk registers %.1f ps" $core_mean]
set groups [dict create]
set earliest [dict create]
foreach {side ports direction} {
    south {ring_in_valid ring_in_data[*] red_in_valid red_in_data[*]} in
    north {ring_out_valid ring_out_data[*] red_out_valid red_out_data[*]} out
} {
    set values {}
    foreach pin [edge_pins $ports $direction] {
        set name [get_full_name $pin]
        if {[dict exists $core $name]} {
            lappend values [dict get $core $name]
        }
    }
    if {![llength $values]} {
        say "FAIL  no $side edge registers found"
        set failed 1
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set groups $side $mean
    dict set earliest $side [tcl::mathfunc::min {*}$values]
    say [format "edge %-6s %5d registers %7.1f to %7.1f ps, mean %7.1f ps, %+5.1f ps from the mean arrival" \
        $side [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
        [expr {$mean - $core_mean}]]
    if {abs($mean - $core_mean) > $edge_match} {
        say [format "FAIL  %s edge registers %.1f ps from the mean arrival, over %d ps" $side \
            [expr {abs($mean - $core_mean)}] $edge_match]
        set failed 1
    }
}
if {[dict size $groups] == 2} {
    set apart [expr {abs([dict get $groups north] - [dict get $groups south])}]
    say [format "edge registers north and south %.1f ps apart" $apart]
    if {$apart > $edge_match} {
        say [format "FAIL  edge registers %.1f ps apart, over %d ps" $apart $edge_match]
        set failed 1
    }
    set lead [expr {$core_mean - [dict get $earliest north]}]
    say [format "earliest north edge register %.1f ps ahead of the mean arrival" $lead]
    if {$lead > $edge_match} {
        say [format "FAIL  a north edge register is clocked %.1f ps ahead of the mean arrival, over %d ps" $lead $edge_match]
        set failed 1
    }
}

if {[llength $untimed]} {
    say "FAIL  [llength $untimed] register clock pins without a clock, first [lindex $untimed 0]"
    set failed 1
}

say ""
say [expr {$failed ? "FAIL  clock report at $corner" : "PASS  clock report at $corner"}]
close $report
exit $failed
