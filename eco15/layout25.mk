# ------------------------------------------------------------------------------
# layout25.mk  Release 2.5 as an ECO on the release-2.4 layout
# ------------------------------------------------------------------------------

# Release 2.5 takes the all-layer ECO steps of release 2.4, with release
# 2.4's routed database as start and its synthesized netlist as the old
# netlist, under the level's settings and release 2.3's floorplan.
FSYNC8_25_BUILD = $(FSYNC8_25_DIR)
FSYNC8_25_START = $(FSYNC8_24_RESULTS)/6_final

FSYNC8_25_PLACE_SETUP_MARGIN ?= $(ECO_PLACE_SETUP_MARGIN)
FSYNC8_25_PLACE_INPUTS = $(FLOW_SETTINGS) flow/fsync8/config.mk flow/functional_eco.mk eco15/layout25.mk \
                         flow/functional_place.tcl flow/global_route.tcl flow/modes.tcl \
                         constraints/func.sdc constraints/shift.sdc
FSYNC8_25_ROUTE_INPUTS  = $(FLOW_SETTINGS) flow/fsync8/config.mk flow/functional_route.tcl flow/global_route.tcl
FSYNC8_25_REPAIR_INPUTS = flow/fsync8/config.mk flow/fsync8/global_route.tcl

FSYNC8_25_SETUP_MARGIN ?= $(FSYNC8_24_SETUP_MARGIN)
FSYNC8_25_HOLD_MARGIN  ?= $(ECO_HOLD_MARGIN)

FSYNC8_25_CONE_SEARCH  = flow/functional_patch_tag.py --tag r25
FSYNC8_25_CONE_SCRIPTS = flow/functional_patch.py flow/functional_patch_tag.py

FSYNC8_25_EXCEPT_SETTINGS = --changes $(FSYNC8_25_REPORTS)/functional_eco.rpt --target fsync8-eco25-frozen-except

$(eval $(call FUNCTIONAL_ECO_LEVEL,FSYNC8_25,fsync8-eco25,$(FSYNC8_25_BUILD),$(FSYNC8_25_START),$(FSYNC8_24_BUILD)/synth/1_synth.v,$(FSYNC8_25_RTL),8,flow/functional_place.tcl,signoff/trofa_fsync8_eco25.toml))

# The level's settings and floorplan in place of trofa_fsync's
FSYNC8_25_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/fsync8/config.mk FLOW_VARIANT=eco25 WORK_HOME=$(FSYNC8_25_BUILD) \
                 RESULTS_DIR=$(FSYNC8_25_RESULTS) LOG_DIR=$(FSYNC8_25_LOGS) REPORTS_DIR=$(FSYNC8_25_REPORTS) \
                 OBJECTS_DIR=$(FSYNC8_25_OBJECTS) FLOORPLAN_DIR=$(FSYNC8_23_FLOW)/floorplan \
                 NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE)

$(FSYNC8_25_BUILD)/synth/1_synth.v: DESIGN_TOP = trofa_fsync8

.PHONY: fsync8-eco25-layout
fsync8-eco25-layout: fsync8-eco25-sources $(FSYNC8_25_REPORTS)/functional_eco.rpt fsync8-eco25-check
