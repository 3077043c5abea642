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

check_power_grid -net VDD -floorplanning -error_file $build_dir/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/grid_VSS.rpt

save_stage grid
