# ------------------------------------------------------------------------------
# layout_picture.tcl  Picture of a layout from its DEF
# ------------------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps cover the whole core, so they are left out of the picture
# to show the cells, macros and signal wiring beneath.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(LAYOUT_PNG)
