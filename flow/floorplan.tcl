# ============================================================================
# floorplan.tcl  Outline, memory spine, pins and taps
# ============================================================================

source flow/load.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set unit_area  [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] "."] 0]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# The core is rows x sites within the margins, and the die twice as wide as
# tall: sites = (aspect * die height - 2 * side_margin) / site_width.
set needed [expr {($cell_area + $macro_area) / $utilization}]
set rows 2
while 1 {
    set die_h [expr {$rows * $row_height + 2 * $edge_margin}]
    set sites [expr {round(($aspect * $die_h - 2 * $side_margin) / $site_width)}]
    if {$rows * $row_height * $sites * $site_width >= $needed} {
        break
    }
    incr rows 2
}
initialize_floorplan -site $site -rows $rows -sites $sites \
    -core_space [list $edge_margin $edge_margin $side_margin $side_margin]
source $platform_dir/openRoad/make_tracks.tcl

set core      [[block] getCoreArea]
set core_lx   [microns [$core xMin]]
set core_ly   [microns [$core yMin]]
set core_ux   [microns [$core xMax]]
set core_uy   [microns [$core yMax]]
set core_h    [expr {$core_uy - $core_ly}]
set die       [[block] getDieArea]
set die_w     [microns [$die xMax]]
set die_h     [microns [$die yMax]]

puts [format "outline  die %.3f x %.3f um, core %d rows x %d sites, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_w $die_h $rows $sites $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * $core_h)}]]

# ============================================================================
# Bands
# ============================================================================

foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $unit_area] {
    if {$area >= 10.0} {
        puts [format "unit     %-22s %9.1f um2" $unit $area]
    }
}

proc snap {value step {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc band_width {name} {
    set area 0.0
    foreach unit [dict get $::band_units $name] {
        if {[dict exists $::unit_area $unit]} {
            set area [expr {$area + [dict get $::unit_area $unit]}]
        }
    }
    set width [expr {max($area / ($::band_density * $::core_h), $::band_least_width)}]
    puts [format "band     %-10s %8.1f um2  %6.2f um" $name $area $width]
    return [snap $width $::site_width]
}

set west_width      [band_width west]
set east_edge_width [band_width east_edge]

# ============================================================================
# Memory spine
# ============================================================================

proc macro_of {unit} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro under $unit"
}

# Macro pins lie on the west side of the LEF view, so R0 faces them west
# and MY faces them east. Each pair stands back to back.
set sram_w    [microns [[[macro_of [lindex $spine_pairs 0 0]] getMaster] getWidth]]
set sram_h    [microns [[[macro_of [lindex $spine_pairs 0 0]] getMaster] getHeight]]
set sram_y    [snap [expr {$core_ly + ($core_h - $sram_h) / 2}] $row_height $core_ly]
set spine_lx  [snap [expr {$core_lx + $west_width}] $site_width $core_lx]
set pair_lx   $spine_lx
set pair_centres {}
foreach pair $spine_pairs {
    lassign $pair west_unit east_unit
    place_macro -macro_name [[macro_of $west_unit] getName] -location [list $pair_lx $sram_y] -orientation R0
    place_macro -macro_name [[macro_of $east_unit] getName] -location [list [expr {$pair_lx + $sram_w + $spine_pair_gap}] $sram_y] -orientation MY
    lappend pair_centres [expr {$pair_lx + $sram_w + $spine_pair_gap / 2}]
    set pair_lx [expr {$pair_lx + 2 * $sram_w + $spine_pair_gap + $spine_channel}]
}
set spine_ux [expr {$pair_lx - $spine_channel}]

# TOPO above BPAR, against the east edge band, pins facing west
set memory_ux [snap [expr {$core_ux - $east_edge_width}] $site_width $core_lx]
set heights   [lmap unit $constraint_memories { microns [[[macro_of $unit] getMaster] getHeight] }]
set stack_h   [expr {[tcl::mathop::+ {*}$heights] + $constraint_memory_gap * ([llength $heights] - 1)}]
set memory_y  [snap [expr {$core_ly + ($core_h + $stack_h) / 2}] $row_height $core_ly]
foreach unit $constraint_memories {
    set inst [macro_of $unit]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set memory_y [snap [expr {$memory_y - $height}] $row_height $core_ly]
    place_macro -macro_name [$inst getName] -location [list [snap [expr {$memory_ux - $width}] $site_width $core_lx] $memory_y] -orientation R0
    set memory_y [expr {$memory_y - $constraint_memory_gap}]
}

foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro    %-22s %-4s at %8.3f %8.3f  to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
puts [format "spine    %.3f to %.3f um, east edge band from %.3f um" $spine_lx $spine_ux $memory_ux]

# ============================================================================
# Taps
# ============================================================================

cut_rows -endcap_master $tap_master -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ============================================================================
# Pins
# ============================================================================

# Ports in the order of the pattern list, bus bits from 0 up
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Track positions of a layer across its preferred direction
proc tracks {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [lmap y [$grid getGridY] { microns $y }]
    }
    return [lmap x [$grid getGridX] { microns $x }]
}

# Spreads pins evenly between two points of a west or east edge. Each pin
# is one track wide, since M4 takes only the widths of its width table.
proc place_side_pins {names side from to} {
    set tracks [tracks $::edge_pin_layer]
    set count [llength $names]
    set x [expr {$side eq "west" ? $::edge_pin_length / 2 : $::die_w - $::edge_pin_length / 2}]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set wanted [expr {$from + ($index + 0.5) * $step}]
        set y [lindex $tracks [lsearch -sorted -real -bisect $tracks $wanted]]
        place_pin -pin_name $name -layer $::edge_pin_layer -location [list $x $y] \
            -pin_size [list $::edge_pin_length [edge_layer_width $::edge_pin_layer]]
        incr index
    }
}

proc edge_layer_width {layer_name} {
    return [microns [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
}

# Intervals of x that the vertical straps of a layer take, with clearance
proc strap_intervals {layer_name} {
    set found {}
    foreach strap $::straps {
        lassign $strap layer width spacing pitch offset
        if {$layer ne $layer_name} {
            continue
        }
        for {set x [expr {$::core_lx + $offset}]} {$x < $::die_w} {set x [expr {$x + $pitch}]} {
            lappend found [list [expr {$x - $::strap_clearance}] [expr {$x + 2 * $width + $spacing + $::strap_clearance}]]
        }
    }
    return $found
}

proc clear_of_straps {layer x half} {
    foreach interval [strap_intervals $layer] {
        lassign $interval low high
        if {$x + $half > $low && $x - $half < $high} {
            return 0
        }
    }
    return 1
}

# Free pin slots {x layer} centred on an x offset, alternating layers
proc edge_slots {centre count} {
    set slots {}
    set offset 0
    set index 0
    while {[llength $slots] < $count} {
        foreach side {1 -1} {
            set layer [lindex $::edge_layers [expr {$index % [llength $::edge_layers]}]]
            set tracks [tracks $layer]
            set wanted [expr {$centre + $side * $offset}]
            set x [lindex $tracks [lsearch -sorted -real -bisect $tracks $wanted]]
            set half [expr {[edge_layer_width $layer] / 2 + 0.05}]
            if {[clear_of_straps $layer $x $half] && [lsearch -exact $slots [list $x $layer]] < 0} {
                lappend slots [list $x $layer]
            }
            if {$offset == 0} {
                break
            }
        }
        incr index
        set offset [expr {$offset + $::edge_pin_step / [llength $::edge_layers]}]
    }
    return [lsort -real -index 0 [lrange $slots 0 [expr {$count - 1}]]]
}

# South and north pins of one bus at the same slots
proc place_edge_bus {groups centre} {
    set pairs {}
    foreach group $groups {
        lassign $group south north width
        if {$width eq ""} {
            lappend pairs [list $south $north]
            continue
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend pairs [list "$south\[$bit\]" "$north\[$bit\]"]
        }
    }
    set slots [edge_slots $centre [llength $pairs]]
    foreach pair $pairs slot $slots {
        lassign $pair south north
        lassign $slot x layer
        set size [list [edge_layer_width $layer] $::edge_pin_length]
        place_pin -pin_name $south -layer $layer -location [list $x [expr {$::edge_pin_length / 2}]] -pin_size $size
        place_pin -pin_name $north -layer $layer -location [list $x [expr {$::die_h - $::edge_pin_length / 2}]] -pin_size $size
    }
}

# north and south: ring over the first pair, chain over the second
place_edge_bus $ring_pins  [lindex $pair_centres 0]
place_edge_bus $chain_pins [lindex $pair_centres 1]

# west: force stream in the south half, position stream in the north half
set middle_y [expr {$die_h / 2}]
place_side_pins [ports_of $west_pins_south] west 1.0 [expr {$middle_y - 1.0}]
place_side_pins [ports_of $west_pins_north] west [expr {$middle_y + 1.0}] [expr {$die_h - 1.0}]

# east: scan and net reset south, clocks and resets at the middle, bus north
place_side_pins [ports_of $east_pins_south]  east 1.0 [expr {$middle_y - 3.0}]
place_side_pins [ports_of $east_pins_middle] east [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}]
place_side_pins [ports_of $east_pins_north]  east [expr {$middle_y + 3.0}] [expr {$die_h - 1.0}]

# ============================================================================
# Checkpoint
# ============================================================================

save_stage floorplan
