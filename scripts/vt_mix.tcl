# ============================================================================
# vt_mix.tcl  SLVT share and utilization of a placed design
# ============================================================================

# Environment: PLATFORM_DIR, LAYOUT (DEF, or ODB written by OpenROAD)

proc fail {text} {
    puts "vt_mix: FAIL  $text"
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

# The specification's bound on the share of SLVT cells
set slvt_limit 0.25

# ============================================================================
# Cells by threshold voltage
# ============================================================================

# Taps, fill, decap and end caps hold no logic and are not counted
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set counts      [dict create SLVT 0 LVT 0 RVT 0]
set areas       [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
set cell_area   0.0
set macro_area  0.0
set unplaced    0
set unknown     {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in $physical || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { set vt SLVT }
        {_ASAP7_75t_L$}  { set vt LVT }
        {_ASAP7_75t_R$}  { set vt RVT }
        default {
            lappend unknown $name
            continue
        }
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
    set cell_area [expr {$cell_area + $area}]
}

set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$cells == 0} {
    fail "no standard cells in $layout"
}
if {[llength $unknown]} {
    fail "cells of no known Vt: [lrange [lsort -unique $unknown] 0 4]"
}

# ============================================================================
# Utilization
# ============================================================================

# Cells and macros over the core, as the floorplan sizes it, and the cells
# over the rows that the macros leave free
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set row_area  0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set density     [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]

# ============================================================================
# Report
# ============================================================================

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set share      [expr {double([dict get $counts SLVT]) / $cells}]

puts [format "%-24s %s" "layout" $layout]
puts [format "%-24s %d" "standard cells" $cells]
foreach vt {SLVT LVT RVT} {
    puts [format "%-24s %7d  %5.1f%% of cells  %5.1f%% of cell area" "  $vt" [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $cells}] [expr {100.0 * [dict get $areas $vt] / $cell_area}]]
}
puts [format "%-24s %.1f um2" "cell area" [expr {$cell_area / $dbu2}]]
puts [format "%-24s %.1f um2" "macro area" [expr {$macro_area / $dbu2}]]
puts [format "%-24s %.1f um2" "core area" [expr {$core_area / $dbu2}]]
puts [format "%-24s %.1f%%" "utilization" [expr {100.0 * $utilization}]]
puts [format "%-24s %.1f%%" "cell density in rows" [expr {100.0 * $density}]]
if {$unplaced} {
    puts [format "%-24s %d" "unplaced instances" $unplaced]
}

if {$share > $slvt_limit} {
    fail [format "SLVT share %.1f%% of cells, above %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
}
puts [format "vt_mix: PASS  SLVT share %.1f%% of cells (bound %.0f%%), utilization %.1f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}] [expr {100.0 * $utilization}]]
