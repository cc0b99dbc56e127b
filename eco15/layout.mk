# ------------------------------------------------------------------------------
# layout.mk  Release 1.5 as an ECO on the release-1.4 layout
# ------------------------------------------------------------------------------

# Release 1.5 takes the all-layer ECO steps of release 1.4, with release
# 1.4's routed database as start and its synthesized netlist as the old
# netlist. Release 1.4 holds no wiring of a metal-only change, so the route
# takes the plain steps.
ECO15_BUILD = $(ECO15_DIR)
ECO15_START = $(ECO14_RESULTS)/6_final

ECO15_PLACE_SETUP_MARGIN ?= $(ECO_PLACE_SETUP_MARGIN)
ECO15_PLACE_INPUTS = $(FLOW_SETTINGS) flow/functional_eco.mk eco15/layout.mk flow/functional_place.tcl \
                     flow/global_route.tcl flow/modes.tcl constraints/func.sdc constraints/shift.sdc
ECO15_ROUTE_INPUTS = $(ECO_ROUTE_INPUTS)

ECO15_SETUP_MARGIN ?= $(ECO14_SETUP_MARGIN)
ECO15_HOLD_MARGIN  ?= $(ECO_HOLD_MARGIN)

ECO15_CONE_SEARCH  = flow/functional_patch_tag.py --tag r15
ECO15_CONE_SCRIPTS = flow/functional_patch.py flow/functional_patch_tag.py

ECO15_EXCEPT_SETTINGS = --changes $(ECO15_REPORTS)/functional_eco.rpt --target eco15-frozen-except

$(eval $(call FUNCTIONAL_ECO_LEVEL,ECO15,eco15,$(ECO15_BUILD),$(ECO15_START),$(ECO14_BUILD)/synth/1_synth.v,$(ECO15_RTL),$(NUM_CARRIERS),flow/functional_place.tcl,signoff/trofa_fsync_eco15.toml))

.PHONY: eco15-layout
eco15-layout: eco15-sources $(ECO15_REPORTS)/functional_eco.rpt eco15-check
