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

# The pair's outline is exactly the two stacked outlines. It holds no
# standard cells, so the rows that the floorplan makes are removed.
initialize_floorplan -site $site \
    -die_area  [list 0 0 $copy_w [expr {2 * $copy_h}]] \
    -core_area [list 0 0 $copy_w [expr {2 * $copy_h}]]
source $platform_dir/openRoad/make_tracks.tcl
foreach row [[block] getRows] {
    odb::dbRow_destroy $row
}

# The copy height is no whole number of M4, M6 and M8 pitches, so a track
# pattern over the whole die would miss the north copy's east and west pins.
# Each copy keeps the horizontal tracks of its own outline instead.
set copy_h_dbu [dbu $copy_h]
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
        set count [expr {($copy_h_dbu - $origin - 1) / $step + 1}]
        $grid addGridPatternY $origin $count $step
        $grid addGridPatternY [expr {$origin + $copy_h_dbu}] $count $step
    }
}

# North over south at the same orientation and x, with no gap, so that the
# north pins of one touch the south pins of the other
foreach inst [list $south $north] y [list 0 $copy_h] {
    $inst setOrient R0
    $inst setLocation 0 [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "copy     %-6s %-4s at %8.3f %8.3f  to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ============================================================================
# Ports
# ============================================================================

# Each port of the pair lies on the pin of the copy that it reaches, with
# the same layer and shape, on the pair's edge.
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

set port_count 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set iterm [copy_pin_of $bterm]
    set inst  [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set bpin [odb::dbBPin_create $bterm]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            odb::dbBox_create $bpin [$box getTechLayer] \
                [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]
        }
    }
    $bpin setPlacementStatus FIRM
    incr port_count
}
puts "ports    $port_count on the pins of the copies"

# ============================================================================
# Supply straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The copies' supply pins are full-height straps at the same x offsets in
# both, so one strap of the pair runs over each from the south edge to the
# north edge, across the shared edge, and is the pair's supply pin there.
set die_h [expr {2 * $copy_h}]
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
        odb::dbSBox_create $wire $layer $low 0 $high [dbu $die_h] STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $low 0 $high [dbu $die_h]
        $pin setPlacementStatus FIRM
    }
    puts "straps   $name: [dict size $intervals] from edge to edge"
}

save_stage pair_floorplan
