# ------------------------------------------------------------------------------
# layout_picture.tcl  Picture of a layout from its DEF
# ------------------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps cover the whole core, so they are left out of the picture
# to show the cells, macros and signal wiring beneath.
set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(LAYOUT_PNG)
