# ------------------------------------------------------------------------------
# place_pins.tcl  Pins at the places derived by floorplan.py
# ------------------------------------------------------------------------------

source $::env(FLOORPLAN_DIR)/pins.tcl

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "place_pins: no place for [join $unplaced]"
}
