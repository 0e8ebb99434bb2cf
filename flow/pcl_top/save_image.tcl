# ------------------------------------------------------------------------
# save_image.tcl  Picture of the placed top
# ------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Without the GUI only save_image's own options set the view. The detailed
# view draws cells that are smaller than a pixel at this scale, and the
# supply grid would hide them.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Detailed\ view true} \
    $::env(IMAGE)
