# ==============================================================================
# layout_image.tcl : picture of a placed or routed DEF
# ==============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps over the whole core would hide the cells below them.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_OUT)
