# ------------------------------------------------------------------------------
# post_global_place.tcl  Regions released, then scan chains stitched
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
