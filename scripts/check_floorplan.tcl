# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

# Environment: PLATFORM_DIR, FLOORPLAN_DEF, PLACED_DEF

source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
foreach file [concat [cell_libs SS] $macro_libs] {
    read_liberty $file
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc verdict {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# Functional mode decides which registers sample another clock
verdict [expr {![catch {read_sdc constraints/icu_func.sdc}]}] "functional constraints read"

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# ============================================================================
# Outline and utilization
# ============================================================================

verdict [expr {abs($die_w / $die_h - $aspect) < 0.005}] \
    [format "outline %.3f x %.3f um, %.3f times as wide as tall" $die_w $die_h [expr {$die_w / $die_h}]]

set rows [expr {round([um [$core dy]] / $row_height)}]
verdict [expr {$rows % 2 == 0}] "$rows rows, an even count"

# Utilization at the floorplan: synthesized cells and macros over the core
set fp [open $::env(FLOORPLAN_DEF)]
set text [read $fp]
close $fp
set area 0.0
foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell ne "NULL" && [$cell getType] ni {CORE_WELLTAP ENDCAP}} {
        set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {$area / $core_area}]
verdict [expr {$start >= $utilization - 0.01 && $start <= $utilization + 0.005}] \
    [format "utilization at the floorplan %.1f%% against %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]

# ============================================================================
# Macros
# ============================================================================

proc macro_of {unit} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

# Pins lie on the west side of each macro's own view: R0 faces them west,
# MY east. The pin edge must face placeable room of the channel width.
proc pin_room {inst} {
    set box [$inst getBBox]
    set east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    set room [expr {$east ? [$::core xMax] - $edge : $edge - [$::core xMin]}]
    foreach other [$::block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} {
            continue
        }
        set with [$other getBBox]
        if {[$with yMin] >= [$box yMax] || [$with yMax] <= [$box yMin]} {
            continue
        }
        if {$east && [$with xMin] >= $edge} {
            set room [expr {min($room, [$with xMin] - $edge)}]
        } elseif {!$east && [$with xMax] <= $edge} {
            set room [expr {min($room, $edge - [$with xMax])}]
        }
    }
    return [um $room]
}

foreach pair $spine_pairs {
    foreach unit $pair orient {R0 MY} {
        set inst [macro_of $unit]
        if {$inst eq ""} {
            verdict 0 "macro of $unit present"
            continue
        }
        verdict [expr {[$inst getOrient] eq $orient}] "$unit stands $orient, got [$inst getOrient]"
        set room [pin_room $inst]
        verdict [expr {$room >= 15.0 - 1e-6}] [format "$unit pins face %.2f um of channel" $room]
    }
}
foreach unit $constraint_memories {
    set inst [macro_of $unit]
    verdict [expr {$inst ne "" && [$inst getOrient] eq "R0"}] "$unit pins face west"
}

# Keep-outs: no cell inside a macro's halo
set crowded 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - round($macro_halo_x * $dbu) + 1}]
    set ux [expr {[$box xMax] + round($macro_halo_x * $dbu) - 1}]
    set ly [expr {[$box yMin] - round($macro_halo_y * $dbu) + 1}]
    set uy [expr {[$box yMax] + round($macro_halo_y * $dbu) - 1}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $ux && [$cell xMax] > $lx && [$cell yMin] < $uy && [$cell yMax] > $ly} {
            incr crowded
        }
    }
}
verdict [expr {$crowded == 0}] "$crowded cells inside the macro halos"

# ============================================================================
# Pins
# ============================================================================

proc pin_side {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set box_lx [$box xMin]
    set box_ux [$box xMax]
    set box_ly [$box yMin]
    set box_uy [$box yMax]
    if {$box_lx <= [$::die xMin]} { return west }
    if {$box_ux >= [$::die xMax]} { return east }
    if {$box_ly <= [$::die yMin]} { return south }
    if {$box_uy >= [$::die yMax]} { return north }
    return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        force_in_* - pos_out_*  { set want west }
        ring_in_* - red_in_*    { set want south }
        ring_out_* - red_out_*  { set want north }
        default                 { set want east }
    }
    if {[pin_side $name] ne $want} {
        lappend wrong "$name [pin_side $name]"
    }
}
verdict [expr {[llength $wrong] == 0}] "pins on their edges [lrange $wrong 0 4]"

# North pins at the x offsets and layers of their south partners
set unmatched {}
foreach bterm [$block getBTerms] {
    set north [$bterm getName]
    if {![regsub {^(ring|red)_out_} $north {\1_in_} south]} {
        continue
    }
    set north_pin [lindex [$bterm getBPins] 0]
    set south_pin [lindex [[$block findBTerm $south] getBPins] 0]
    set north_box [lindex [$north_pin getBoxes] 0]
    set south_box [lindex [$south_pin getBoxes] 0]
    if {[$north_box xMin] != [$south_box xMin] || [$north_box xMax] != [$south_box xMax]
        || [[$north_box getTechLayer] getName] ne [[$south_box getTechLayer] getName]} {
        lappend unmatched $north
    }
}
verdict [expr {[llength $unmatched] == 0}] "north pins match south pins [lrange $unmatched 0 4]"

# ============================================================================
# Routing layers
# ============================================================================

set top_signal [[[ord::get_db] getTech] findLayer [lindex $signal_layers end]]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend high [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $high] == 0 && [lindex $signal_layers end] eq "M7"}] "signal pins on M7 or lower [lrange $high 0 4]"

set foreign {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
                lappend foreign [$net getName]
            }
        }
    }
}
verdict [expr {[llength $foreign] == 0}] "M8 and M9 carry supply only [lrange $foreign 0 4]"

set straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            dict incr straps [[$box getTechLayer] getName]
        }
    }
}
verdict [expr {[dict exists $straps M9] && [dict exists $straps M8] && [dict exists $straps M5]}] \
    "supply straps on [lsort [dict keys $straps]]"

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind buffers and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $pin]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Loads of a net, through buffers and inverters, that are scan inputs or ports
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master] && ![$iterm isOutputSignal]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found port:[$bterm getName]
        }
    }
    return $found
}

proc is_first_stage {inst clock} {
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only] {
        set name [get_full_name $start]
        set cut [string last / $name]
        if {$cut < 0} {
            if {$name in $::asynchronous_inputs} {
                return 1
            }
            continue
        }
        set from [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$from ne "NULL" && [string match SDFH* [[$from getMaster] getName]]
            && [clock_port [[$from findITerm CLK] getNet]] ne $clock} {
            return 1
        }
    }
    return 0
}

set in_chain [dict create]
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
        set loads [scan_loads $net]
        if {[lsearch -exact $loads "port:scan_out\[$chain\]"] >= 0} {
            set ended 1
            break
        }
        set flops [lsearch -all -inline -not -glob $loads port:*]
        if {[llength $flops] != 1} {
            break
        }
        set last [lindex $flops 0]
        dict set in_chain $last $chain
        dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
        incr length
        set net [[$last findITerm QN] getNet]
    }
    set clocks [dict keys $clocks]
    set want [expr {$chain in $fab_scan_chains ? "fab_clk" : "core_clk"}]
    if {!$ended || $length == 0} {
        lappend chain_faults "chain $chain broken after $length flops"
    } elseif {$clocks ne [list $want]} {
        lappend chain_faults "chain $chain clocked by $clocks"
    } elseif {[is_first_stage $last $want]} {
        lappend chain_faults "chain $chain ends on the first stage [$last getName]"
    }
    puts [format "      chain %2d  %-8s %5d flops" $chain [join $clocks ,] $length]
}
verdict [expr {[llength $chain_faults] == 0}] "$scan_chains chains whole, one clock each, no first stage last [lrange $chain_faults 0 3]"

set outside 0
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr outside
    } elseif {[string match SDFH* $master]} {
        incr flops
        if {![dict exists $in_chain $inst]} {
            incr outside
        }
    }
}
verdict [expr {$outside == 0 && $flops > 0}] "$flops scan flops, $outside registers outside the chains"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets held"
