# ------------------------------------------------------------------------------
# post_global_place.tcl  Regions released, port buffers, scan chains
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

# The regions steer global placement only. A region is closed to every cell
# outside it, so the repair, hold, clock and lockup cells of later steps could
# not stand beside the cells that they serve while it exists.
set released 0
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
puts "post_global_place: $released placement regions released"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Each port's buffer moves to its pin, so that the wire between them is short
# and the wire beyond lies inside the block, where its timing views see it.
# Global placement had left carrier input buffers 0.3 to 1.6 mm from their
# pins, and the Liberty views then missed up to 88 ps of that wire. An input
# buffer now drives the whole wire to its loads, so it becomes a strong one.
# Cells that the clock root fixed, and the scan port buffers, which the
# stitching already placed at their pins, stay where they are.
set block     [ord::get_db_block]
set core      [$block getCoreArea]
set row_step  [ord::microns_to_dbu 3.78]
set strong    [[ord::get_db] findMaster sg13g2_buf_8]
set moved     0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"
                && ![$inst isDoNotTouch]} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
    set pin  [$term getBBox]
    set x    [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $row_step)}]
    set y    [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $row_step)}]
    set buffer [lindex $buffers 0]
    $buffer setLocation $x $y
    if {[$term getIoType] eq "INPUT"} {
        $buffer swapMaster $strong
    }
    incr moved
}
puts "post_global_place: $moved port buffers moved to their pins"
