# ------------------------------------------------------------------------------
# layout_picture.tcl  Picture of the placed layout
# ------------------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 1600 $::env(LAYOUT_PNG)
