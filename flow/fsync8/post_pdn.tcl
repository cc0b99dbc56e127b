# ------------------------------------------------------------------------------
# post_pdn.tcl  Placement regions and spare clusters of trofa_fsync8
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/regions.tcl
source $::env(FLOW_SCRIPTS)/fsync8/spare_clusters.tcl
