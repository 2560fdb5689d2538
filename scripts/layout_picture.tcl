# ==============================================================================
# layout_picture.tcl  -  small picture of the layout for the README
# ==============================================================================
foreach lef $::env(CTB_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(CTB_PICTURE_DEF)

# Cells, macros and pins, with the grid, wires and fill left out
save_image -width $::env(CTB_PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(CTB_PICTURE_PNG)
