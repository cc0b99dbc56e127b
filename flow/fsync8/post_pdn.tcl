# ------------------------------------------------------------------------------
# post_pdn.tcl  Placement regions and spare clusters of trofa_fsync8
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/regions.tcl

# ------------------------------------------------------------------------------
# SRAM tie cells
# ------------------------------------------------------------------------------

# The lane regions cover both channels from the west edge to past the array,
# and global placement keeps cells outside a region out of it. The tie cells
# of the SRAM pins, which belong to no unit, were pushed east of the array,
# up to 1.5 mm from their pins, and the tie nets broke the SRAM pins' slew
# limit. Each joins the region of the lane whose SRAM it ties.
set block  [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} continue
    set lanes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[regexp {^g_lane\[(\d+)\]\.u_sram/} [string map {\\ {}} [[$load getInst] getName]] -> lane]} {
                dict set lanes $lane 1
            }
        }
    }
    if {[dict size $lanes] != 1} continue
    set region [$block findRegion lane_[dict keys $lanes]]
    if {$region eq "NULL"} {
        error "post_pdn: no region lane_[dict keys $lanes]"
    }
    [lindex [$region getGroups] 0] addInst $inst
    incr joined
}
if {$joined == 0} {
    error "post_pdn: no SRAM tie cell found"
}
puts "post_pdn: $joined SRAM tie cells joined their lane regions"

source $::env(FLOW_SCRIPTS)/fsync8/spare_clusters.tcl
