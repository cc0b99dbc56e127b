# ------------------------------------------------------------------------------
# layout24.mk  Release 2.4 as an ECO on the release-2.3 layout
# ------------------------------------------------------------------------------

# Release 2.4 takes the all-layer ECO steps of trofa_fsync, with release
# 2.3's routed database as start and its synthesized netlist as the old
# netlist, under the level's settings and floorplan. Release 2.3 holds no
# wiring of a metal-only change, so the route takes the plain steps. The
# placement and route steps read the shared layer capacities, with Metal3's
# reserve at 0.35 where the level's own route takes 0.30, and the routed
# repair the level's; the patch's nets routed with no DRC violation.
FSYNC8_24_BUILD = $(FSYNC8_24_DIR)
FSYNC8_24_START = $(FSYNC8_23_RESULTS)/6_final

FSYNC8_24_PLACE_SETUP_MARGIN ?= $(ECO_PLACE_SETUP_MARGIN)
FSYNC8_24_PLACE_INPUTS = $(FLOW_SETTINGS) flow/fsync8/config.mk flow/functional_eco.mk eco14/layout24.mk \
                         flow/functional_place.tcl flow/global_route.tcl flow/modes.tcl \
                         constraints/func.sdc constraints/shift.sdc
FSYNC8_24_ROUTE_INPUTS  = $(FLOW_SETTINGS) flow/fsync8/config.mk flow/functional_route.tcl flow/global_route.tcl
FSYNC8_24_REPAIR_INPUTS = flow/fsync8/config.mk flow/fsync8/global_route.tcl

FSYNC8_24_SETUP_MARGIN ?= $(ECO13_SETUP_MARGIN)
FSYNC8_24_HOLD_MARGIN  ?= $(ECO_HOLD_MARGIN)

FSYNC8_24_CONE_SEARCH  = flow/functional_patch_tag.py --tag r24
FSYNC8_24_CONE_SCRIPTS = flow/functional_patch.py flow/functional_patch_tag.py

FSYNC8_24_EXCEPT_SETTINGS = --changes $(FSYNC8_24_REPORTS)/functional_eco.rpt --target fsync8-eco24-frozen-except

$(eval $(call FUNCTIONAL_ECO_LEVEL,FSYNC8_24,fsync8-eco24,$(FSYNC8_24_BUILD),$(FSYNC8_24_START),$(FSYNC8_23_RESULTS)/1_synth.v,$(FSYNC8_24_RTL),8,flow/functional_place.tcl,signoff/trofa_fsync8_eco24.toml))

# The level's settings and floorplan in place of trofa_fsync's
FSYNC8_24_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/fsync8/config.mk FLOW_VARIANT=eco24 WORK_HOME=$(FSYNC8_24_BUILD) \
                 RESULTS_DIR=$(FSYNC8_24_RESULTS) LOG_DIR=$(FSYNC8_24_LOGS) REPORTS_DIR=$(FSYNC8_24_REPORTS) \
                 OBJECTS_DIR=$(FSYNC8_24_OBJECTS) FLOORPLAN_DIR=$(FSYNC8_23_FLOW)/floorplan \
                 NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE)

$(FSYNC8_24_BUILD)/synth/1_synth.v: DESIGN_TOP = trofa_fsync8

.PHONY: fsync8-eco24-layout
fsync8-eco24-layout: fsync8-eco24-sources $(FSYNC8_24_REPORTS)/functional_eco.rpt fsync8-eco24-check
