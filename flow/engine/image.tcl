# ==========================================================================
# image.tcl : picture of one stage of the top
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
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# ================================================================ display
# Cells and macros without the supply nets, which hide them from M1 up.
# The width is large enough for single cells to be drawn.
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
