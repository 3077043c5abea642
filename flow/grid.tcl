# ============================================================================
# grid.tcl  Power grid: rails, straps M5 to M9, SRAM connections
# ============================================================================

source flow/load.tcl
load_stage floorplan

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Vertical straps run to the north and south edges, so that abutted copies
# join at the same x offsets.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_boundary
}

# Default via arrays between M6 and M7, and between M8 and M9, stand too
# close for the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAM supply pins run east-west on M4, under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# The small SRAM has eight short supply bars on M4, which the core's M5
# straps cross at two or three places each: its 1 mW entered through about
# twenty cuts a rail and dropped 2.4% at sign-off, against 2%. A grid of its
# own adds M5 straps over it at a fifth of the core's pitch and in phase
# with the core's, so that each core strap coincides with one of the same
# net, and takes them up to the M6 straps. Its halo is nil, so that the
# core's straps still reach the rails beside the macro.
lassign [lindex $straps 0] m5_layer m5_width m5_spacing m5_pitch m5_offset
set dense_pitch [expr {$m5_pitch / $dense_sram_divisor}]
set core_lx [microns [[[block] getCoreArea] xMin]]
foreach master $dense_sram_masters {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set lx [microns [[$inst getBBox] xMin]]
        # phase of the core's straps seen from the macro's west edge, kept
        # clear of the pins that lie along that edge
        set offset [expr {fmod($core_lx + $m5_offset - $lx, $dense_pitch)}]
        if {$offset < 0} {
            set offset [expr {$offset + $dense_pitch}]
        }
        while {$offset < $dense_pin_clearance} {
            set offset [expr {$offset + $dense_pitch}]
        }
        set name dense_[$inst getName]
        define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list [$inst getName]] \
            -halo {0 0} -starts_with POWER
        add_pdn_stripe -grid $name -layer $m5_layer -width $m5_width -spacing $m5_spacing \
            -pitch $dense_pitch -offset [format %.3f $offset]
        add_pdn_connect -grid $name -layers [list M4 $m5_layer]
        add_pdn_connect -grid $name -layers [list $m5_layer M6]
        puts [format "grid     %s: M5 straps every %.3f um from %.3f um" $name $dense_pitch $offset]
    }
}

pdngen -dont_add_pins -failed_via_report $build_dir/grid_failed_vias.txt

# ============================================================================
# Supply pins
# ============================================================================

# Each M9 strap is a pin over its whole length, so that a parent grid or
# bumps above can join the macro anywhere along it.
foreach name {VDD VSS} {
    set net [[block] findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne [lindex $straps end 0]} {
                continue
            }
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
    puts "pins     $name: [llength [$bterm getBPins]] straps on [lindex $straps end 0]"
}

# ============================================================================
# Checks
# ============================================================================

# No strap of one net may overlap one of the other on the same layer, as
# the denser straps over the small SRAM would if they left the core's phase.
proc strap_boxes {name} {
    set boxes {}
    foreach wire [[[block] findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
set vss_by_layer [dict create]
foreach box [strap_boxes VSS] {
    dict lappend vss_by_layer [lindex $box 0] [lrange $box 1 end]
}
set overlaps 0
foreach box [strap_boxes VDD] {
    lassign $box layer x0 y0 x1 y1
    if {$layer ni {M5 M6} || ![dict exists $vss_by_layer $layer]} {
        continue
    }
    foreach other [dict get $vss_by_layer $layer] {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            incr overlaps
            puts "overlap  VDD and VSS on $layer at [microns $x0] [microns $y0]"
        }
    }
}
if {$overlaps} {
    error "grid: $overlaps overlaps of VDD and VSS straps on M5 or M6"
}
puts "grid     no VDD and VSS straps overlap on M5 or M6"

check_power_grid -net VDD -floorplanning -error_file $build_dir/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/grid_VSS.rpt

save_stage grid
