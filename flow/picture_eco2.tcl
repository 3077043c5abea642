# ============================================================================
# picture_eco2.tcl  The DONE cause gate and its nets, close up
# ============================================================================

# Environment: PLATFORM_DIR, DEF_FILE, IMAGE_FILE, ECO_NETS (the nets that
# the ECO routed again, one a line)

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
# Cells and nets
# ============================================================================

set gate [$block findInst u_reg_block.eco2_done_set]
if {$gate eq "NULL"} {
    error "no cell u_reg_block.eco2_done_set"
}
gui::highlight_inst [$gate getName] 4

# The three nets in one colour each, with the other cells on them
set listing [open $::env(ECO_NETS)]
set names [split [string trim [read $listing]] "\n"]
close $listing
if {[llength $names] == 0} {
    error "no net in $::env(ECO_NETS)"
}
set colors {0 1 7}
set legend {}
set index 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set color [lindex $colors [expr {$index % [llength $colors]}]]
    gui::highlight_net $name $color
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $gate} {
            gui::highlight_inst [$inst getName] 2
        }
    }
    lappend legend $color $name
    incr index
}

# ============================================================================
# View
# ============================================================================

gui::set_display_controls "Misc/Background"               color   white
gui::set_display_controls "Nets/Power"                    visible false
gui::set_display_controls "Nets/Ground"                   visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/Physical/*"          visible false
gui::set_display_controls "Misc/Scale bar"                visible true
gui::set_display_controls "Misc/Labels"                   visible true
gui::set_display_controls "Shape Types/Routing/*"         visible false
gui::set_display_controls "Misc/Instances/*"              visible false
gui::set_display_controls "Layers/*"                      visible false

# A window of 24 by 16 um around the gate
set box [$gate getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set area [list [expr {$x - 12.0}] [expr {$y - 8.0}] [expr {$x + 12.0}] [expr {$y + 8.0}]]
add_label -position [list [expr {$x + 0.6}] [expr {$y + 0.6}]] -anchor "bottom left" -color black -size 12 "eco2_done_set"

file delete -force $::env(IMAGE_FILE)
save_image -area $area -width 1200 $::env(IMAGE_FILE)

# save_image only warns when it cannot write
if {![file exists $::env(IMAGE_FILE)]} {
    error "no image written to $::env(IMAGE_FILE)"
}
