# ============================================================================
# picture_eco3.tcl  Release 1.3 ECO gates and their nets, close up
# ============================================================================

# Environment: PLATFORM_DIR, DEF_FILE, IMAGE_FILE, ECO_NETS (the nets that
# the ECO routed again, one a line), ECO_CELLS (the added cells of one site)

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

set gates {}
foreach name $::env(ECO_CELLS) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "no cell $name"
    }
    gui::highlight_inst [$gate getName] 4
    lappend gates $gate
}

# The routed nets that reach these cells, in turn of three colours, with the
# other cells on them
set listing [open $::env(ECO_NETS)]
set names [split [string trim [read $listing]] "\n"]
close $listing
if {[llength $names] == 0} {
    error "no net in $::env(ECO_NETS)"
}
set colors {0 1 7}
set index 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
    }
    set reached 0
    foreach gate $gates {
        if {[lsearch -exact $cells $gate] >= 0} {
            set reached 1
        }
    }
    if {!$reached} {
        continue
    }
    gui::highlight_net $name [lindex $colors [expr {$index % [llength $colors]}]]
    foreach inst $cells {
        if {[lsearch -exact $gates $inst] < 0} {
            gui::highlight_inst [$inst getName] 2
        }
    }
    incr index
}
if {$index == 0} {
    error "no routed net of $::env(ECO_NETS) reaches the cells"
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

# A window of 14 by 9 um around the cells, each labelled, the labels of
# neighbouring cells above and below them in turn
set x_sum 0.0
set y_sum 0.0
foreach gate $gates {
    set box [$gate getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    set label [lindex [split [$gate getName] .] end]
    if {[llength $gates] > 1 && [lsearch -exact $gates $gate] % 2 == 1} {
        add_label -position [list [expr {$x + 0.3}] [expr {$y - 0.3}]] -anchor "top left" -color black -size 10 $label
    } else {
        add_label -position [list [expr {$x + 0.3}] [expr {$y + 0.3}]] -anchor "bottom left" -color black -size 10 $label
    }
}
set x [expr {$x_sum / [llength $gates]}]
set y [expr {$y_sum / [llength $gates]}]
set area [list [expr {$x - 7.0}] [expr {$y - 4.5}] [expr {$x + 7.0}] [expr {$y + 4.5}]]

file delete -force $::env(IMAGE_FILE)
save_image -area $area -width 1200 $::env(IMAGE_FILE)

# save_image only warns when it cannot write
if {![file exists $::env(IMAGE_FILE)]} {
    error "no image written to $::env(IMAGE_FILE)"
}
