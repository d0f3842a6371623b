# ===========================================================================
# layout_picture.tcl  PNG of a placed or routed DEF
# ===========================================================================

# environment: PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH, PICTURE_WIRES (0 or
# 1), PICTURE_LEFS (technology LEF first)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, and signal wires if asked for, without the grid
set wires [expr {$::env(PICTURE_WIRES) ? "true" : "false"}]
save_image -width $::env(PICTURE_WIDTH) \
    -display_option [list Nets/Signal $wires] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/met5 false} \
    $::env(PICTURE_PNG)
