# ------------------------------------------------------------------------------
# config.mk  Flow settings of trofa_fsync8, by stage
# ------------------------------------------------------------------------------

# The eight-carrier level takes the settings of trofa_fsync and changes those
# below, which follow from its eight lanes and its own outline.
PROJECT_DIR            ?= $(CURDIR)
include $(PROJECT_DIR)/flow/config.mk

export DESIGN_NAME      = trofa_fsync8
export DESIGN_NICKNAME  = trofa_fsync8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The middle SRAM rows stand back to back with only their halos between them,
# because every micrometre of gap comes out of the two lane channels.
export SRAM_MIDDLE_GAP      = 40

# Lanes 2, 3, 6 and 7 may reach this far east of the array, which takes
# some of each channel's cells out of it. The spare clusters are placed
# with the regions, ahead of global placement.
export LANE_EAST_EXTENSION  = 100
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/fsync8/post_pdn.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/fsync8/global_route.tcl
