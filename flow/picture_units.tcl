# ============================================================================
# picture_units.tcl  Placement picture coloured by unit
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
# Units
# ============================================================================

# Highlight group, legend colour, legend text and instance name prefixes.
# The legend colours are the group colours as they are drawn over white.
set units {
    4 #ff4040 "Ring and chain registers"  {u_ring_south. u_ring_north. u_reduce_unit.u_chain.}
    7 #4040ff "Streams and integrator"    {u_stream_ctrl. u_integrator.}
    0 #40ff40 "SETTLE"                    {u_settle_unit.}
    2 #40ffff "SHAKE/RATTLE"              {u_shake_engine.}
    6 #a040a0 "Reduction"                 {u_reduce_unit.}
    3 #ff40ff "Register block and CDC"    {u_reg_block. u_command_path. u_result_path.}
    5 #40a040 "Step control"              {u_step_ctrl.}
    1 #ffff40 "SRAM ports and arbiter"    {u_bank_arbiter. u_p0. u_p1. u_v0. u_v1. u_topo. u_bpar.}
}

set rules {}
foreach {group color text prefixes} $units {
    foreach prefix $prefixes {
        lappend rules $prefix $group
        set count($prefix) 0
    }
}

# A cell takes the first prefix it matches. The chain registers sit inside
# the reduction unit and are listed ahead of it, because a cell in two
# groups is drawn in a blend of both colours.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach {prefix group} $rules {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            gui::highlight_inst $name $group
            incr count($prefix)
            break
        }
    }
}

# Every prefix must match, so that a renamed module fails here
foreach {group color text prefixes} $units {
    foreach prefix $prefixes {
        puts [format "%-26s %-26s %6d" $text $prefix $count($prefix)]
        if {$count($prefix) == 0} {
            error "unit $text: no cell matches $prefix"
        }
    }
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

# Under the outline, clear of the south pins
set die          [$block getDieArea]
set left         [ord::dbu_to_microns [$die xMin]]
set bottom       [ord::dbu_to_microns [$die yMin]]
set right        [ord::dbu_to_microns [$die xMax]]
set top          [ord::dbu_to_microns [$die yMax]]
set columns      4
set column_pitch [expr {($right - $left) / $columns}]
set legend_top   [expr {$bottom - 10.0}]
set line_pitch   9.0

set index 0
foreach {group color text prefixes} $units {
    set x [expr {$left + ($index % $columns) * $column_pitch}]
    set y [expr {$legend_top - ($index / $columns) * $line_pitch}]
    add_label -position [list $x $y] -anchor "top left" -color $color -size 14 "\u2588"
    add_label -position [list [expr {$x + 5.0}] $y] -anchor "top left" -color black -size 14 $text
    incr index
}
set lines [expr {($index + $columns - 1) / $columns}]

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
