# ==========================================================================
# image.tcl : picture of the placed tile
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Supply wires hide the cells, so they are left out.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false

save_image -width 300 $::env(IMAGE_FILE)
