# ------------------------------------------------------------------------------
# config.mk  Flow settings of trofa_fsync, by stage
# ------------------------------------------------------------------------------

export DESIGN_NAME      = trofa_fsync
export DESIGN_NICKNAME  = trofa_fsync
export PLATFORM         = ihp-sg13g2

PROJECT_DIR            ?= $(CURDIR)
export FLOW_SCRIPTS     = $(PROJECT_DIR)/flow
export FLOORPLAN_DIR   ?= build/flow/floorplan

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

SRAM                    = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_REF_DIR            = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS  = $(SRAM_REF_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS   = $(SRAM_REF_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_REF_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_REF_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_REF_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS          = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc

# Every flop but these becomes a scan flop. The divider counter and the
# synchronizer that releases it are held cleared through scan shift. The
# reset synchronizers are bypassed in shift and load ones from their tied
# inputs, so the divider restarts in one phase whatever was shifted.
export SCAN_CELL        = sg13g2_sdfrbp_1
export SCAN_EXCLUDE     = u_clkrst/u_div_count* u_clkrst/u_sync_div_clear/* u_clkrst/u_rstsync_core/* u_clkrst/u_rstsync_preset/*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MAKE_TRACKS          = $(FLOW_SCRIPTS)/tracks.tcl
export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/place_pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 20 20
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export POST_TAPCELL_TCL     = $(FLOW_SCRIPTS)/clock_root.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/regions.tcl

# Timing-driven placement replaces the synthesis buffers later on. Tie cells
# are shared out by floorplan.tcl, which the stock tie repair would undo.
export REMOVE_ABC_BUFFERS     = 0
export SKIP_REPAIR_TIE_FANOUT = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(PROJECT_DIR)/tools/repair_case_ports.tcl
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Repair runs in the hook behind the tree, with the constraints read again.
export FUNC_SDC               = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC              = $(PROJECT_DIR)/constraints/shift.sdc
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# TopMetal2 belongs to the chip, so signals and supplies stop at TopMetal1.
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break the kit's rule M1.b once routed, so rows get fill alone.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
