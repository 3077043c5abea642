# ============================================================================
# pair_floorplan.tcl  Two abutted ICU copies, ports and supply straps
# ============================================================================

source flow/load.tcl

set copy_lef $::env(COPY_LEF)
set copy_lib $::env(COPY_LIB)

read_lef $tech_lef
foreach file [concat $cell_lefs [list $copy_lef]] {
    read_lef $file
}
read_liberty $copy_lib
read_verilog $::env(NETLIST)
link_design $design

# ============================================================================
# Copies
# ============================================================================

set copies {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend copies $inst
    }
}
if {[llength $copies] != 2} {
    error "the pair holds [llength $copies] hardened copies, not two"
}

# The south copy is the one whose north pins drive the other's south pins
proc drives_neighbour {inst} {
    set net [[$inst findITerm ring_out_valid] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "ring_in_valid"} {
            return 1
        }
    }
    return 0
}
lassign $copies first second
if {[drives_neighbour $first]} {
    lassign [list $first $second] south north
} elseif {[drives_neighbour $second]} {
    lassign [list $second $first] south north
} else {
    error "neither copy drives the other's ring_in_valid"
}

set master [$south getMaster]
set copy_w [microns [$master getWidth]]
set copy_h [microns [$master getHeight]]

# ============================================================================
# Outline
# ============================================================================

# The copies stand inside a margin on every side, a whole number of every
# signal layer's pitch (0.576 um), so that each port of the pair lies on the die edge
# and the router joins it to its copy's pin across the margin. The pair
# holds no standard cells, so the rows that the floorplan makes are removed.
set margin 2.304
set die_w  [expr {$copy_w + 2 * $margin}]
set die_h  [expr {2 * $copy_h + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h]
source $platform_dir/openRoad/make_tracks.tcl
foreach row [[block] getRows] {
    odb::dbRow_destroy $row
}

# The copy height is no whole number of M2, M4 and M6 pitches, so a track
# pattern over the whole die would miss the north copy's east and west pins.
# Each copy keeps the horizontal tracks of its own outline instead, the
# south one's reaching down to the die edge and the north one's up to it.
set margin_dbu [dbu $margin]
set copy_h_dbu [dbu $copy_h]
set die_h_dbu  [dbu $die_h]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
        continue
    }
    set grid [[block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        continue
    }
    set across {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend across [$grid getGridPatternX $index]
    }
    set along {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend along [$grid getGridPatternY $index]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create [block] $layer]
    foreach pattern $across {
        $grid addGridPatternX {*}$pattern
    }
    foreach pattern $along {
        lassign $pattern origin count step
        set south_first [expr {($margin_dbu + $origin) % $step}]
        set north_first [expr {$margin_dbu + $copy_h_dbu + $origin}]
        $grid addGridPatternY $south_first [expr {($north_first - $south_first - 1) / $step + 1}] $step
        $grid addGridPatternY $north_first [expr {($die_h_dbu - $north_first - 1) / $step + 1}] $step
    }
}

# North over south at the same orientation and x, with no gap, so that the
# north pins of one touch the south pins of the other
foreach inst [list $south $north] y [list $margin [expr {$margin + $copy_h}]] {
    $inst setOrient R0
    $inst setLocation [dbu $margin] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "copy     %-6s %-4s at %8.3f %8.3f  to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ============================================================================
# Ports
# ============================================================================

# Each port of the pair lies on the die edge that faces its copy's pin, with
# the pin's layer, width and depth, in line with it.
proc copy_pin_of {bterm} {
    set net [$bterm getNet]
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "port [$bterm getName] reaches [llength $found] copy pins"
    }
    return [lindex $found 0]
}

set copy_w_dbu [dbu $copy_w]
set die_w_dbu  [dbu $die_w]
set port_count 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set iterm [copy_pin_of $bterm]
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    set bpin [odb::dbBPin_create $bterm]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set x0 [expr {[$box xMin] + $origin_x}]
            set y0 [expr {[$box yMin] + $origin_y}]
            set x1 [expr {[$box xMax] + $origin_x}]
            set y1 [expr {[$box yMax] + $origin_y}]
            if {[$box xMin] == 0} {
                lassign [list 0 [expr {$x1 - $x0}]] x0 x1
            } elseif {[$box xMax] == $copy_w_dbu} {
                lassign [list [expr {$die_w_dbu - ($x1 - $x0)}] $die_w_dbu] x0 x1
            } elseif {[$box yMin] == 0} {
                lassign [list 0 [expr {$y1 - $y0}]] y0 y1
            } elseif {[$box yMax] == $copy_h_dbu} {
                lassign [list [expr {$die_h_dbu - ($y1 - $y0)}] $die_h_dbu] y0 y1
            } else {
                error "the pin of [$bterm getName] lies on no edge of its copy"
            }
            odb::dbBox_create $bpin [$box getTechLayer] $x0 $y0 $x1 $y1
        }
    }
    $bpin setPlacementStatus FIRM
    incr port_count
}
puts "ports    $port_count on the die edge, in line with the pins of the copies"

# ============================================================================
# Supply straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The copies' supply pins are full-height straps at the same x offsets in
# both, so one strap of the pair runs over each from the south edge to the
# north edge, across the shared edge, and is the pair's supply pin there.
foreach name {VDD VSS} {
    set net [[block] findNet $name]
    $net setSpecial
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set intervals {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            dict set intervals [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]] 1
        }
    }
    foreach key [dict keys $intervals] {
        lassign $key layer_name low high
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set low  [expr {$low + $margin_dbu}]
        set high [expr {$high + $margin_dbu}]
        odb::dbSBox_create $wire $layer $low 0 $high $die_h_dbu STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $low 0 $high $die_h_dbu
        $pin setPlacementStatus FIRM
    }
    puts "straps   $name: [dict size $intervals] from edge to edge"
}

save_stage pair_floorplan
