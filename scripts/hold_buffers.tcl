# ============================================================================
# hold_buffers.tcl  Hold buffers of a layout by path class
# ============================================================================

# Environment: LAYOUT_DB, REPORT_FILE

read_db $::env(LAYOUT_DB)
set block [[[ord::get_db] getChip] getBlock]

proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Loads behind a string of hold buffers, as {master pin} pairs
proc loads_of {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            lappend found {*}[loads_of [output_net $inst]]
        } else {
            lappend found [list [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# The port or cell ahead of a string of hold buffers and port buffers
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        if {![is_hold $inst] && ![string match input* [$inst getName]]} {
            return [list cell [$inst getName]]
        }
        set net [input_net $inst]
    }
    return [list none ""]
}

# ============================================================================
# Classes
# ============================================================================

# A buffer belongs to the first class that fits: scan shift where every
# load behind it is a scan input, SRAM inputs where a load is an SRAM pin,
# south edge inputs behind the ring and chain input pins, other inputs
# behind any other port, and other functional paths for the rest.
set classes {scan_shift sram_inputs south_inputs other_inputs functional}
set labels  [dict create scan_shift "Scan shift (SI)" sram_inputs "SRAM inputs" \
    south_inputs "South edge inputs" other_inputs "Other input ports" functional "Other functional paths"]
foreach class $classes {
    set count($class) 0
}
set total 0

foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set loads [loads_of [output_net $inst]]
    lassign [source_of [input_net $inst]] kind name
    set pins [lsort -unique [lmap load $loads { lindex $load 1 }]]
    set masters [lmap load $loads { lindex $load 0 }]
    if {[llength $loads] && $pins eq "SI"} {
        set class scan_shift
    } elseif {[llength [lsearch -all -glob $masters fakeram*]]} {
        set class sram_inputs
    } elseif {$kind eq "port" && [regexp {^(ring_in|red_in)_} $name]} {
        set class south_inputs
    } elseif {$kind eq "port"} {
        set class other_inputs
    } else {
        set class functional
    }
    incr count($class)
}

if {$total == 0} {
    error "no hold buffer found in $::env(LAYOUT_DB)"
}

set report [open $::env(REPORT_FILE) w]
foreach line [list "hold buffers of $::env(LAYOUT_DB)" ""] {
    puts $line
    puts $report $line
}
foreach class $classes {
    set line [format "%-24s %6d  %5.1f%%" [dict get $labels $class] $count($class) [expr {100.0 * $count($class) / $total}]]
    puts $line
    puts $report $line
}
set line [format "%-24s %6d" "Total" $total]
puts $line
puts $report $line
close $report
