# ============================================================================
# pair_timing.tcl  Flat timing of two abutted ICUs and their views
# ============================================================================

# Environment: PLATFORM_DIR, CORNER (SS, TT or FF), PART, VIEWS_DIR,
# REPORT_DIR; PAIR_NETLIST and PORT_CLOCKS for PART edge; MACRO_SPEF (optional) for PART
# macro. PART edge times the shared edge flat, PART view times the Liberty
# view's boundary, PART macro times the flat macro's boundary and compares.

proc fail {text} {
    puts "pair_timing: FAIL  $text"
    exit 1
}

# Port-to-port skew of core_clk between neighbouring copies, in ps, and the
# largest difference allowed between a view's boundary arc and flat timing
set edge_skew [expr {[info exists ::env(EDGE_SKEW)] ? $::env(EDGE_SKEW) : 25}]
set arc_limit 10

set core_period 1176
set fab_period  2000

# North and south pins of one copy
set north_patterns {ring_out_valid ring_out_data[*] red_out_valid red_out_data[*]}
set south_patterns {ring_in_valid ring_in_data[*] red_in_valid red_in_data[*]}

# ============================================================================
# Helpers
# ============================================================================

proc read_corner_libraries {corner} {
    foreach file [concat [cell_libs $corner] $::macro_libs] {
        read_liberty $file
    }
}

# The SRAMs have a typical view only, derated as in the macro's constraints
proc derate_srams {} {
    set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_check $sram_cells
}

# Slack of each path end, keyed by the name that key_of gives it; the worst
# one where several ends share a key
proc worst_by {ends key_of} {
    set worst [dict create]
    foreach end $ends {
        set key [{*}$key_of $end]
        set slack [get_property $end slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    return $worst
}

proc start_name {end} {
    return [get_full_name [get_property $end startpoint]]
}

proc end_name {end} {
    return [get_full_name [get_property $end endpoint]]
}

# ============================================================================
# Boundary of one copy, flat or as its view
# ============================================================================

# The same simple constraints in both sessions: each north pin is timed as
# an output and each south pin as an input, both at 0 ps from the clock
# port, with the specification's 5% variation and the north load of the
# macro's constraints.
proc constrain_boundary {} {
    create_clock -name core_clk -period $::core_period [get_ports core_clk]
    create_clock -name fab_clk  -period $::fab_period  [get_ports fab_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]

    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay

    set_load 2 [get_ports $::north_patterns]
    set_input_delay  0 -clock core_clk [get_ports $::south_patterns]
    set_output_delay 0 -clock core_clk [get_ports $::north_patterns]
}

# Four figures per pin, in ps: a north pin's late and early clock to
# output, a south pin's setup and hold at the pin
proc boundary_figures {} {
    set north [get_ports $::north_patterns]
    set south [get_ports $::south_patterns]
    set count [expr {2 * ([llength $north] + [llength $south])}]

    set late  [worst_by [find_timing_paths -path_delay max -to $north -group_path_count $count -endpoint_path_count 1] end_name]
    set early [worst_by [find_timing_paths -path_delay min -to $north -group_path_count $count -endpoint_path_count 1] end_name]
    set setup [worst_by [find_timing_paths -path_delay max -from $south -group_path_count $count -endpoint_path_count 1] start_name]
    set hold  [worst_by [find_timing_paths -path_delay min -from $south -group_path_count $count -endpoint_path_count 1] start_name]

    set figures [dict create]
    foreach port $north {
        set name [get_full_name $port]
        if {![dict exists $late $name] || ![dict exists $early $name]} {
            error "no path reaches the north pin $name"
        }
        dict set figures $name late  [expr {$::core_period - [dict get $late $name]}]
        dict set figures $name early [dict get $early $name]
    }
    foreach port $south {
        set name [get_full_name $port]
        if {![dict exists $setup $name] || ![dict exists $hold $name]} {
            error "no path leaves the south pin $name"
        }
        dict set figures $name setup [expr {$::core_period - [dict get $setup $name]}]
        dict set figures $name hold  [expr {-[dict get $hold $name]}]
    }
    return $figures
}

# A top of one instance of the view, with the macro's own ports, taken from
# the declarations of the flat netlist
proc write_view_top {netlist top} {
    set channel [open $netlist]
    set declarations {}
    set names {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+icu\s*\(} $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^\s*(input|output|inout)\y[^;]*?(\S+)\s*;} $line -> direction name]} {
            lappend declarations [string trim $line]
            lappend names $name
        } elseif {[regexp {^\s*(wire|endmodule)\y} $line] || [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $channel
    if {![llength $names]} {
        error "no port declarations of icu in $netlist"
    }
    set file [open $top w]
    puts $file "module icu_view ([join $names {, }]);"
    foreach declaration $declarations {
        puts $file "  $declaration"
    }
    puts $file "  icu u_view ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
}

# ============================================================================
# Session
# ============================================================================

if {[catch {
    source flow/settings.tcl
    sta::set_thread_count $threads

    set corner     $::env(CORNER)
    set part       $::env(PART)
    set views_dir  $::env(VIEWS_DIR)
    set report_dir $::env(REPORT_DIR)
    if {$corner ni {SS TT FF}} {
        error "CORNER is $corner, not SS, TT or FF"
    }
    file mkdir $report_dir
    set netlist $views_dir/icu.v
    set spef    $views_dir/icu_$corner.spef
    set view    $views_dir/icu_$corner.lib
    foreach file [list $netlist $spef $view] {
        if {![file readable $file]} {
            error "$file is missing"
        }
    }
    read_corner_libraries $corner
} message]} {
    fail "$::env(CORNER) cannot start: $message"
}

# ============================================================================
# Shared edge, flat
# ============================================================================

# Both copies are read as their routed netlists with their own parasitics.
# The pair adds no wire of its own, since its nets join by abutment.
if {$part eq "edge"} {
    if {[catch {
            read_verilog $netlist
            read_verilog $::env(PAIR_NETLIST)
            link_design icu_pair
            set copies [get_cells -filter "ref_name == icu" *]
            if {[llength $copies] != 2} {
                error "the pair holds [llength $copies] copies of icu"
            }

            # The south copy takes its ring from a port of the pair
            foreach copy $copies {
                set name [get_full_name $copy]
                if {[llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name/ring_in_valid]]]]} {
                    set south $name
                } else {
                    set north $name
                }
            }
            foreach copy [list $south $north] {
                read_spef -path $copy $spef
            }
            set ::clock_tree_built 1
            read_sdc constraints/icu_pair_func.sdc
            derate_srams
            set_propagated_clock [all_clocks]

            # The constraints give core_clk a range of skew; the cases
            # below set it port by port instead
            set_clock_latency -source 0 [get_clocks core_clk]

            set edge_pins [get_pins [lmap pattern $north_patterns { string cat $south/ $pattern }]]
            set south_clock [get_ports -of_objects [get_nets -of_objects [get_pins $south/core_clk]]]
            set north_clock [get_ports -of_objects [get_nets -of_objects [get_pins $north/core_clk]]]
    } message]} {
        fail "$corner edge cannot run: $message"
    }

    # Each case delays one copy's clock port against the other's. The
    # launching copy is the south one, so a later north clock eats into hold
    # and an earlier one into setup.
    set cases [list \
        "no skew"                  {} \
        "north $edge_skew ps later"   $north_clock \
        "north $edge_skew ps earlier" $south_clock]
    set misses 0
    set lines {}
    if {[catch {
        foreach {label port} $cases {
            if {$port ne ""} {
                set_clock_latency -source $edge_skew $port
            }
            set figures {}
            foreach side {max min} {
                set ends [find_timing_paths -path_delay $side -through $edge_pins \
                    -group_path_count [expr {4 * [llength $edge_pins]}] -endpoint_path_count 1]
                set by_start [worst_by $ends start_name]
                if {[dict size $by_start] != [llength $edge_pins]} {
                    error "$label: [dict size $by_start] registers launch across the edge, for [llength $edge_pins] pins"
                }
                set worst_end [lindex $ends 0]
                set failed 0
                foreach end $ends {
                    if {[get_property $end slack] < [get_property $worst_end slack]} {
                        set worst_end $end
                    }
                    if {[get_property $end slack] < 0} {
                        incr failed
                    }
                }
                incr misses $failed
                lappend figures [get_property $worst_end slack] $failed [llength $ends]
                set file $report_dir/edge_${corner}_[string map {" " _} $label]_$side.txt
                report_checks -path_delay $side -from [get_property $worst_end startpoint] \
                    -to [get_property $worst_end endpoint] -format full_clock_expanded > $file
            }
            lassign $figures setup setup_misses setup_ends hold hold_misses hold_ends
            lappend lines [format "edge     %-2s %-20s setup %7.1f ps (%d of %d missed)  hold %7.1f ps (%d of %d missed)" \
                $corner $label $setup $setup_misses $setup_ends $hold $hold_misses $hold_ends]
            # The timer's unset_clock_latency fails on a port, so the latency
            # goes back to zero instead
            if {$port ne ""} {
                set_clock_latency -source 0 $port
            }
        }
    } message]} {
        fail "$corner edge stopped: $message"
    }
    set report [open $report_dir/edge_$corner.txt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    if {$misses} {
        fail "$corner: $misses ends across the shared edge miss setup or hold"
    }
    puts "pair_timing: PASS  $corner shared edge met with $edge_skew ps of skew either way"
    exit 0
}

# ============================================================================
# Boundary arcs of the view
# ============================================================================

if {$part eq "view"} {
    if {[catch {
            read_liberty $view
            set top $report_dir/icu_view_$corner.v
            write_view_top $netlist $top
            read_verilog $top
            link_design icu_view
            constrain_boundary
            set figures [boundary_figures]
    } message]} {
        fail "$corner view cannot run: $message"
    }
    set file [open $report_dir/arcs_view_$corner.txt w]
    dict for {name values} $figures {
        puts $file [list $name $values]
    }
    close $file
    puts "pair_timing: PASS  $corner boundary of the view: [dict size $figures] pins"
    exit 0
}

# ============================================================================
# Boundary of the flat macro against the view
# ============================================================================

if {$part ne "macro"} {
    fail "PART is $part, not edge, view or macro"
}
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
    set spef $::env(MACRO_SPEF)
}
if {[catch {
    set table $report_dir/arcs_view_$corner.txt
    if {![file readable $table]} {
        error "$table is missing; the view part runs first"
    }
    set channel [open $table]
    set view_figures [dict create {*}[read $channel]]
    close $channel

    read_verilog $netlist
    link_design icu
    read_spef $spef
    constrain_boundary
    derate_srams
    set flat_figures [boundary_figures]
} message]} {
    fail "$corner macro cannot run: $message"
}

# Largest difference of each figure, view less flat
set worst [dict create late {0 -} early {0 -} setup {0 -} hold {0 -}]
set over {}
dict for {name values} $flat_figures {
    if {![dict exists $view_figures $name]} {
        lappend over "$name has no figures in the view"
        continue
    }
    dict for {figure flat} $values {
        set difference [expr {[dict get $view_figures $name $figure] - $flat}]
        if {abs($difference) > abs([lindex [dict get $worst $figure] 0])} {
            dict set worst $figure [list $difference $name]
        }
        if {abs($difference) > $arc_limit} {
            lappend over [format "%s %s: view %.1f ps, flat %.1f ps" $name $figure [dict get $view_figures $name $figure] $flat]
        }
    }
}

set lines {}
foreach {figure text} {late "north clock to output, late" early "north clock to output, early" setup "south setup" hold "south hold"} {
    lassign [dict get $worst $figure] difference name
    lappend lines [format "arcs     %-2s %-30s %+6.1f ps  at %s" $corner $text $difference $name]
}
set report [open $report_dir/arcs_$corner.txt w]
puts $report [join [concat $lines $over] "\n"]
close $report
puts [join [concat $lines [lrange $over 0 19]] "\n"]
if {[llength $over]} {
    fail "$corner: [llength $over] boundary figures of the view differ from flat timing by more than $arc_limit ps"
}
puts "pair_timing: PASS  $corner boundary arcs of the view within $arc_limit ps of flat timing"
