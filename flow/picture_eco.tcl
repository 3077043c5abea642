# ============================================================================
# picture_eco.tcl  Cells of the ECO over the register block
# ============================================================================

# Environment: PLATFORM_DIR, DEF_FILE, IMAGE_FILE

# Highlights and labels work only in the GUI, so this script runs under
# openroad -gui, with QT_QPA_PLATFORM=offscreen where there is no display.

source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]

# ============================================================================
# Cells
# ============================================================================

# The ECO's gates are named eco_N, its flops keep their RTL names. The
# register block and the clock domain crossing are drawn for reference.
set eco_flops {{u_reg_block.irq_status[2]$_DFFE_PP_} {u_reg_block.irq_enable[2]$_DFFE_PP_}}
set counts [dict create eco 0 block 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|\.)eco_\d+(_\d+)?$} $name] || [string map {\\ {}} $name] in $eco_flops} {
        gui::highlight_inst $name 4
        dict incr counts eco
    } elseif {[regexp {^u_(reg_block|command_path|result_path)\.} $name]} {
        gui::highlight_inst $name 3
        dict incr counts block
    }
}
puts "picture  [dict get $counts eco] cells of the ECO, [dict get $counts block] of the register block"
if {[dict get $counts eco] == 0} {
    error "no cell of the ECO found"
}

# ============================================================================
# View
# ============================================================================

# Cells outside the units (clock tree, hold and repair buffers, taps, fill)
# are left out, as is every wire.
gui::set_display_controls "Misc/Background"               color   white
gui::set_display_controls "Nets/Power"                    visible false
gui::set_display_controls "Nets/Ground"                   visible false
gui::set_display_controls "Shape Types/Routing/*"         visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/Physical/*"          visible false
gui::set_display_controls "Misc/Instances/*"              visible false
gui::set_display_controls "Misc/Scale bar"                visible false
gui::set_display_controls "Misc/Labels"                   visible true

# Pin layers in grey, so that pins do not read as units
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
foreach layer [lsort -unique $pin_layers] {
    gui::set_display_controls "Layers/$layer" color #707070
}

# SRAM names
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [string toupper [string range [lindex [split [$inst getName] .] 0] 2 end]]
    add_label -position [list $x $y] -anchor center -color black -size 12 $name
}

# ============================================================================
# Legend
# ============================================================================

set die          [$block getDieArea]
set left         [ord::dbu_to_microns [$die xMin]]
set bottom       [ord::dbu_to_microns [$die yMin]]
set right        [ord::dbu_to_microns [$die xMax]]
set top          [ord::dbu_to_microns [$die yMax]]
set legend_top   [expr {$bottom - 10.0}]
set index 0
foreach {color text} {#ff4040 "Cells added by the ECO" #ff40ff "Register block and CDC"} {
    set x [expr {$left + $index * ($right - $left) / 2}]
    add_label -position [list $x $legend_top] -anchor "top left" -color $color -size 14 "\u2588"
    add_label -position [list [expr {$x + 5.0}] $legend_top] -anchor "top left" -color black -size 14 $text
    incr index
}
set lines 1
set line_pitch 9.0

# ============================================================================
# Image
# ============================================================================

set margin 3.0
set area   [list [expr {$left - $margin}] [expr {$legend_top - $lines * $line_pitch - $margin}] \
                 [expr {$right + $margin}] [expr {$top + $margin}]]
file delete -force $::env(IMAGE_FILE)
save_image -area $area -width 1200 $::env(IMAGE_FILE)

# save_image only warns when it cannot write
if {![file exists $::env(IMAGE_FILE)]} {
    error "no image written to $::env(IMAGE_FILE)"
}
