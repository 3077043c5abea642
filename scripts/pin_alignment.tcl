# ============================================================================
# pin_alignment.tcl  North and south edge alignment for abutment
# ============================================================================

# Environment: PLATFORM_DIR, LAYOUT (DEF, or ODB written by OpenROAD),
# REPORT_FILE (optional)

proc fail {text} {
    puts "pin_alignment: FAIL  $text"
    exit 1
}

if {[catch {
    source flow/settings.tcl
    set layout $::env(LAYOUT)
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_lef $tech_lef
        foreach file [concat $cell_lefs $macro_lefs] {
            read_lef $file
        }
        read_def $layout
    }
} message]} {
    fail "cannot read the layout: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ============================================================================
# Signal pins
# ============================================================================

# Edge of a box that touches the die boundary
proc edge_of {box} {
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box yMin] <= [$::die yMin]} { return south }
    if {[$box xMin] <= [$::die xMin]} { return west }
    if {[$box xMax] >= [$::die xMax]} { return east }
    return inside
}

# Layer, edge, x offset and width of a pin, from its first shape
proc pin_shape {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] == 0} {
        return {}
    }
    set box [lindex $boxes 0]
    return [list \
        layer  [[$box getTechLayer] getName] \
        edge   [edge_of $box] \
        offset [expr {[$box xMin] - [$::die xMin]}] \
        width  [expr {[$box xMax] - [$box xMin]}] \
        depth  [expr {[$box yMax] - [$box yMin]}]]
}

set pairs      {}
set mismatches {}
set partners   [dict create]

foreach bterm [$block getBTerms] {
    set north [$bterm getName]
    if {![regsub {^(ring|red)_out_} $north {\1_in_} south]} {
        continue
    }
    dict set partners $south $north
    set partner [$block findBTerm $south]
    if {$partner eq "NULL"} {
        lappend mismatches "$north has no partner $south"
        continue
    }
    set up   [pin_shape $bterm]
    set down [pin_shape $partner]
    if {$up eq {} || $down eq {}} {
        lappend mismatches "$north or $south has no pin shape"
        continue
    }

    set faults {}
    if {[dict get $up edge] ne "north"} {
        lappend faults "$north on the [dict get $up edge] edge"
    }
    if {[dict get $down edge] ne "south"} {
        lappend faults "$south on the [dict get $down edge] edge"
    }
    foreach {key text} {layer layer offset "x offset" width width} {
        set high [dict get $up $key]
        set low  [dict get $down $key]
        if {$high ne $low} {
            if {$key ne "layer"} {
                set high [um $high]
                set low  [um $low]
            }
            lappend faults "$text $high north against $low south"
        }
    }
    if {[llength $faults]} {
        lappend mismatches "$north / $south: [join $faults {, }]"
    }
    lappend pairs [list $north $south [dict get $up layer] [dict get $up offset] [dict get $up width] [dict get $up depth] [dict get $down depth]]
}

# South pins without a north partner
foreach bterm [$block getBTerms] {
    set south [$bterm getName]
    if {[regexp {^(ring|red)_in_} $south] && ![dict exists $partners $south]} {
        lappend mismatches "$south has no north partner"
    }
}

if {[llength $pairs] == 0} {
    fail "no ring_out or red_out pins in $layout"
}

# ============================================================================
# Power straps at the edges
# ============================================================================

# Vertical supply shapes that touch the north or the south die edge, from
# the special wiring and the supply pins. Abutted copies join only where
# both sets agree.
set straps [dict create north {} south {}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend boxes $box
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            lappend boxes {*}[$pin getBoxes]
        }
    }
    foreach box $boxes {
        if {[$box getDY] <= [$box getDX]} {
            continue
        }
        set key [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
        if {[$box yMax] >= [$die yMax]} {
            dict set straps north $key 1
        }
        if {[$box yMin] <= [$die yMin]} {
            dict set straps south $key 1
        }
    }
}

set strap_faults {}
foreach {edge other} {north south south north} {
    foreach key [dict keys [dict get $straps $edge]] {
        if {![dict exists [dict get $straps $other] $key]} {
            lassign $key net layer low high
            lappend strap_faults "$net $layer strap at x [um $low] to [um $high] reaches the $edge edge only"
        }
    }
}
set strap_faults [lsort -unique $strap_faults]

set strap_layers [dict create]
foreach key [dict keys [dict get $straps north]] {
    dict incr strap_layers "[lindex $key 1] [lindex $key 0]"
}

# ============================================================================
# Report
# ============================================================================

set by_layer [dict create]
foreach pair $pairs {
    dict incr by_layer [lindex $pair 2]
}
set ring_count [llength [lsearch -all -index 0 $pairs ring_*]]
set red_count  [llength [lsearch -all -index 0 $pairs red_*]]

set lines {}
lappend lines "Pin alignment of the north and south edges"
lappend lines ""
lappend lines [format "%-22s %s" "design" [$block getName]]
lappend lines [format "%-22s %s" "layout" $layout]
lappend lines [format "%-22s %s x %s um" "die" [um [$die dx]] [um [$die dy]]]
lappend lines [format "%-22s %d (ring %d, chain %d)" "pin pairs" [llength $pairs] $ring_count $red_count]
dict for {layer count} $by_layer {
    lappend lines [format "%-22s %d pairs" "  on $layer" $count]
}
lappend lines [format "%-22s %d" "pin mismatches" [llength $mismatches]]
if {[dict size $strap_layers] == 0} {
    lappend lines [format "%-22s %s" "edge straps" "none reach the north or south edge"]
}
dict for {name count} $strap_layers {
    lappend lines [format "%-22s %d at the north edge" "  strap $name" $count]
}
lappend lines [format "%-22s %d" "strap mismatches" [llength $strap_faults]]
set faults [lmap fault [concat $mismatches $strap_faults] { string cat "  " $fault }]

set table {}
lappend table [format "%-20s %-20s %-6s %10s %8s %8s %8s" north south layer "x min um" "width" "depth N" "depth S"]
foreach pair [lsort -integer -index 3 $pairs] {
    lassign $pair north south layer offset width north_depth south_depth
    lappend table [format "%-20s %-20s %-6s %10s %8s %8s %8s" $north $south $layer [um $offset] [um $width] [um $north_depth] [um $south_depth]]
}

if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
    set report [open $::env(REPORT_FILE) w]
    puts $report [join [concat $lines $faults [list ""] $table] "\n"]
    close $report
}
puts [join [concat $lines [lrange $faults 0 19]] "\n"]

set failures [expr {[llength $mismatches] + [llength $strap_faults]}]
if {$failures} {
    fail "$failures mismatches between the north and south edges"
}
puts "pin_alignment: PASS  [llength $pairs] pin pairs and [dict size [dict get $straps north]] edge straps aligned"
