# ------------------------------------------------------------------------------
# tapcell.tcl  Row cuts and keep-outs round the SRAMs
# ------------------------------------------------------------------------------

# The kit needs no well taps, so the rows are only cut, leaving the halo free.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Global placement ignores rows, so each halo also gets a placement blockage.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set margin_x [ord::microns_to_dbu $halo_x]
set margin_y [ord::microns_to_dbu $halo_y]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin_x, [$core xMin])}] \
        [expr {max([$box yMin] - $margin_y, [$core yMin])}] \
        [expr {min([$box xMax] + $margin_x, [$core xMax])}] \
        [expr {min([$box yMax] + $margin_y, [$core yMax])}]
}
