# ============================================================================
# picture.tcl  Layout picture of a stage for the documents
# ============================================================================

# Environment: PLATFORM_DIR, DEF_FILE, IMAGE_FILE

source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(DEF_FILE)

# Placement density over the outline, macros and pins, without the supply
# straps; single cells are below a pixel at this size.
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE_FILE)
