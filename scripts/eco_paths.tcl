# ============================================================================
# eco_paths.tcl  Timing paths through the cells an ECO changed
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN, BUILD_DIR, LAYOUT_DB, LAYOUT_DEF,
# SPEF_FILE, START_DEF, CORNER (SS for setup, FF for hold), MODE (func or
# shift), REPORT_FILE

proc fail {text} {
    puts "eco_paths: FAIL  $text"
    exit 1
}

# The flow's files reuse the name corner, so this one keeps another
set report_corner $::env(CORNER)
set mode          $::env(MODE)
set checks [dict create SS {slow max setup hold} FF {fast min hold setup}]
if {![dict exists $checks $report_corner]} {
    fail "CORNER is $report_corner, not SS or FF"
}
if {$mode ni {func shift}} {
    fail "MODE is $mode, not func or shift"
}
lassign [dict get $checks $report_corner] kit_corner delay check other_check
set other_delay [expr {$delay eq "max" ? "min" : "max"}]

source flow/settings.tcl
set stage_corners [list $kit_corner]
source flow/load.tcl

# ============================================================================
# Changed cells
# ============================================================================

# Masters by instance name from the COMPONENTS section alone, which stands
# near the head of the file, so the rest of the DEF is never read
proc def_components {path} {
    set channel [open $path]
    set masters [dict create]
    set found 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set found 1
            break
        }
    }
    while {$found && [gets $channel line] >= 0} {
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set masters $name $master
        }
    }
    close $channel
    if {!$found} {
        error "$path has no COMPONENTS section"
    }
    return $masters
}

# Net by instance pin from the NETS section, where a net's pins stand
# ahead of its first "+"
proc def_connections {path} {
    set channel [open $path]
    set nets [dict create]
    set found 0
    while {[gets $channel line] >= 0} {
        if {[string match "NETS *" $line]} {
            set found 1
            break
        }
    }
    set net ""
    set listing 0
    while {$found && [gets $channel line] >= 0} {
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> net rest]} {
            set listing 1
            set line $rest
        }
        if {!$listing} {
            continue
        }
        set plus [string first + $line]
        if {$plus >= 0} {
            set line [string range $line 0 [expr {$plus - 1}]]
            set listing 0
        }
        if {[string first ";" $line] >= 0} {
            set listing 0
        }
        foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
            if {$inst ne "PIN"} {
                dict set nets "$inst $pin" $net
            }
        }
    }
    close $channel
    if {!$found} {
        error "$path has no NETS section"
    }
    return $nets
}

if {[catch {
    set start_masters [def_components $::env(START_DEF)]
    set start_nets    [def_connections $::env(START_DEF)]
    set eco_masters   [def_components $::env(LAYOUT_DEF)]
} message]} {
    fail $message
}

# Fillers, decaps, taps and ties carry no path, and the ECO refills its rows
set untimed_masters [concat $filler_cells [list $tap_master [lindex $tie_high 0] [lindex $tie_low 0]]]

set changed {}
set untimed 0
dict for {name master} $eco_masters {
    if {$master in $untimed_masters} {
        if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne $master} {
            incr untimed
        }
        continue
    }
    if {![dict exists $start_masters $name]} {
        lappend changed [list $name $master added "" {}]
    } elseif {[dict get $start_masters $name] ne $master} {
        lappend changed [list $name $master resized [dict get $start_masters $name] {}]
    }
}
set removed 0
dict for {name master} $start_masters {
    if {![dict exists $eco_masters $name] && $master ni $untimed_masters} {
        incr removed
    }
}
# ============================================================================
# Layout
# ============================================================================

read_db $::env(LAYOUT_DB)

# Every changed cell must stand in the database with the DEF's master, or
# the DEF is not the database's own
set missing {}
set wrong_master {}
foreach entry $changed {
    lassign $entry name master
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend wrong_master "$name ([[$inst getMaster] getName], DEF $master)"
    }
}
if {[llength $missing]} {
    fail "the database lacks [llength $missing] of the changed cells: [join [lrange $missing 0 9] {, }]"
}
if {[llength $wrong_master]} {
    fail "the database gives [llength $wrong_master] changed cells another master: [join [lrange $wrong_master 0 9] {, }]"
}
set instances [llength [[block] getInsts]]
if {$instances != [dict size $eco_masters]} {
    fail "$::env(LAYOUT_DEF) holds [dict size $eco_masters] components, the database $instances"
}

# A kept cell whose input pin the ECO moved to another net, with the moved
# pins and their nets before and after
set rewired 0
foreach inst [[block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $untimed_masters || ![dict exists $start_masters $name] || [dict get $start_masters $name] ne $master} {
        continue
    }
    set moved {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        set old [expr {[dict exists $start_nets "$name $pin"] ? [dict get $start_nets "$name $pin"] : ""}]
        if {$net ne $old} {
            lappend moved [list $pin $old $net]
        }
    }
    if {[llength $moved]} {
        lappend changed [list $name $master rewired "" $moved]
        incr rewired
    }
}
if {![llength $changed]} {
    fail "no cell of $::env(LAYOUT_DEF) is added, resized or rewired against $::env(START_DEF)"
}

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
if {[catch {
    if {$mode eq "func"} {
        read_constraints
    } else {
        read_sdc constraints/icu_shift.sdc
    }
    read_spef $::env(SPEF_FILE)
    set_propagated_clock [all_clocks]
} message]} {
    fail "the layout cannot be timed: $message"
}

# ============================================================================
# Paths by pin
# ============================================================================

# Worst path end of one kind from, through or to a pin, or "" where none
proc worst_end {path_delay option pin} {
    set worst ""
    foreach end [find_timing_paths -path_delay $path_delay $option $pin -group_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc no_slack {value} {
    return [expr {![string is double -strict $value] || abs($value) > 1e20}]
}

# A flop's data pins take the paths into them and its clock pin the paths
# out of it. A gate takes the paths through each pin, except on the clock
# network, where no data path passes and the pin's slack is that of the
# registers behind it.
set lines      {}
set unpathed   {}
set other_only {}
set flops       0
set gates       0
set clock_cells 0
set worst ""
foreach entry $changed {
    lassign $entry def_name master change old_master moved
    set cell [get_cells $def_name]
    set name [get_full_name $cell]
    set pins [get_pins -of_objects $cell]
    set clock_pins {}
    set clocked 0
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        }
        if {[llength [get_property $pin clocks]]} {
            set clocked 1
        }
    }

    set probes {}
    if {$change eq "rewired"} {
        foreach entry $moved {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == [lindex $entry 0]"]
            lappend probes $pin [expr {[llength $clock_pins] ? "-to" : "-through"}]
        }
    } elseif {[llength $clock_pins]} {
        incr flops
        foreach pin $pins {
            if {$pin in $clock_pins} {
                lappend probes $pin -from
            } elseif {[get_property $pin direction] eq "input"} {
                lappend probes $pin -to
            }
        }
    } elseif {$clocked} {
        incr clock_cells
        foreach pin $pins {
            lappend probes $pin property
        }
    } else {
        incr gates
        foreach pin $pins {
            lappend probes $pin -through
        }
    }

    # Each line: cell, master, change, pin, slack, path, and the probe of
    # a data path with its start and end
    set cell_lines {}
    foreach {pin option} $probes {
        set pin_name [get_property $pin lib_pin_name]
        if {$option eq "property"} {
            set slack [get_property $pin slack_$delay]
            set found [expr {![no_slack $slack]}]
            set other [expr {![no_slack [get_property $pin slack_$other_delay]]}]
            set line [list $name $master $change $pin_name $slack "clock network of [get_full_name [get_property $pin clocks]]" {}]
        } else {
            set end [worst_end $delay $option $pin]
            set found [expr {$end ne ""}]
            set other [expr {$found || [worst_end $other_delay $option $pin] ne ""}]
            if {$found} {
                set start_name [get_full_name [get_property $end startpoint]]
                set end_name   [get_full_name [get_property $end endpoint]]
                set line [list $name $master $change $pin_name [get_property $end slack] "$start_name -> $end_name" \
                    [list $option $pin $start_name $end_name]]
            }
        }
        if {!$found && $other} {
            lappend other_only [get_full_name $pin]
            continue
        }
        if {!$found} {
            lappend unpathed [get_full_name $pin]
            continue
        }
        lappend cell_lines $line
    }

    # A cell whose every pin lacks this check still gets its line
    if {![llength $cell_lines]} {
        lappend lines [list $name $master $change - "" "$other_check only" {}]
        continue
    }
    set cell_lines [lsort -real -index 4 $cell_lines]
    if {[llength $clock_pins]} {
        set lines [concat $lines $cell_lines]
    } else {
        lappend lines [lindex $cell_lines 0]
    }
    foreach line $cell_lines {
        if {[llength [lindex $line 6]] && ($worst eq "" || [lindex $line 4] < [lindex $worst 4])} {
            set worst $line
        }
    }
}

if {[llength $unpathed]} {
    fail "[llength $unpathed] pins of changed cells have no setup or hold path: [join [lrange $unpathed 0 9] {, }]"
}
if {$worst eq ""} {
    fail "no changed cell has a $check path"
}

# ============================================================================
# Report
# ============================================================================

set report_file $::env(REPORT_FILE)
set report [open $report_file w]
proc say {{line ""}} {
    puts $::report $line
}
proc title {text} {
    say ""
    say $text
    say [string repeat = [string length $text]]
}

say "eco_paths  $check at $report_corner, $mode mode"
say [format "%-11s %s" layout     $::env(LAYOUT_DB)]
say [format "%-11s %s" parasitics $::env(SPEF_FILE)]
say [format "%-11s %s" start      $::env(START_DEF)]

title "Changed cells"
say [format "%-12s %6d" added       [llength [lsearch -all -index 2 $changed added]]]
say [format "%-12s %6d" resized     [llength [lsearch -all -index 2 $changed resized]]]
say [format "%-12s %6d   kept cells with an input pin on another net" rewired $rewired]
say [format "%-12s %6d" flops       $flops]
say [format "%-12s %6d" gates       $gates]
say [format "%-12s %6d" "clock cells" $clock_cells]
say [format "%-12s %6d   fillers, decaps, taps and ties, added or resized" "not timed" $untimed]
say [format "%-12s %6d   timed cells of the start that the ECO took out" removed $removed]
foreach entry [lsearch -all -inline -index 2 $changed resized] {
    lassign $entry name master change old_master
    say [format "resized      %s  %s to %s" $name $old_master $master]
}
foreach entry [lsearch -all -inline -index 2 $changed rewired] {
    lassign $entry name master change old_master moved
    foreach pin $moved {
        lassign $pin pin_name old_net new_net
        say [format "rewired      %s/%s  %s to %s" $name $pin_name [expr {$old_net eq "" ? "none" : $old_net}] \
            [expr {$new_net eq "" ? "none" : $new_net}]]
    }
}

title "Paths by cell"
say "A flop has a line for each data pin, with the paths into it, and one for its"
say "clock pin, with the paths out of it. A gate has the line of its worst pin,"
say "and a kept cell that the ECO rewired the line of its worst moved pin."
say ""
say [format "%-42s %-22s %-8s %-4s %11s  %s" cell master change pin "slack (ps)" "path"]
set timed_lines [lsearch -all -inline -not -exact -index 4 $lines ""]
set bare_lines  [lsearch -all -inline -exact -index 4 $lines ""]
set negative 0
foreach line [concat [lsort -real -index 4 $timed_lines] $bare_lines] {
    lassign $line name master change pin slack path
    if {$slack eq ""} {
        say [format "%-42s %-22s %-8s %-4s %11s  %s" $name $master $change $pin none $path]
        continue
    }
    if {$slack < 0} {
        incr negative
    }
    say [format "%-42s %-22s %-8s %-4s %+11.1f  %s" $name $master $change $pin $slack $path]
}
say ""
say [format "%-17s %d" "lines below 0 ps" $negative]

title "Pins without a $check path"
if {![llength $other_only]} {
    say "none"
}
foreach pin $other_only {
    say "$pin  $other_check only"
}

title "Worst $check path"
close $report

# The path is found again from its pin, since a search drops the path ends
# of the one before
lassign $worst name master change pin_name slack path probe
lassign $probe option pin start_name end_name
set end [worst_end $delay $option $pin]
set through [expr {$option eq "-through" ? [list -through $pin] : {}}]
report_checks -path_delay $delay -from [get_property $end startpoint] {*}$through -to [get_property $end endpoint] \
    -format full_clock_expanded -fields {slew capacitance fanout} >> $report_file

set summary [format "eco_paths %s%s: %d changed cells, worst %s slack %+.1f ps (%s -> %s)" \
    [expr {$mode eq "func" ? "" : "shift "}] $report_corner [llength $changed] $check $slack $start_name $end_name]
set report [open $report_file a]
say ""
say $summary
close $report
puts $summary
