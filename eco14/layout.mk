# ------------------------------------------------------------------------------
# layout.mk  Release 1.4 as an ECO on the release-1.3 layout
# ------------------------------------------------------------------------------

# Release 1.4 takes the all-layer ECO steps of release 1.3, with release
# 1.3's routed database as start and its synthesized netlist as the old
# netlist.
ECO14_BUILD = $(ECO14_DIR)
ECO14_START = $(ECO13_RESULTS)/6_final

ECO14_PLACE_SETUP_MARGIN ?= $(ECO_PLACE_SETUP_MARGIN)
ECO14_PLACE_INPUTS = $(FLOW_SETTINGS) flow/functional_eco.mk eco14/layout.mk flow/functional_place.tcl \
                     flow/global_route.tcl flow/modes.tcl constraints/func.sdc constraints/shift.sdc

# Release 1.4 changes the loads of the unqualified update enable, which
# release 1.2's metal-only change moved to a net of its own on the spare
# gate of the register file. That net is rewired, and since its gate's other
# pins leave the router no access to it while their wiring is held, release
# 1.2's wiring is not held here: the route takes the plain steps of release
# 1.1, and every cell of the start layout keeps its place.
ECO14_FREED_NETS   = eco_update_ready
ECO14_ROUTE_INPUTS = $(ECO_ROUTE_INPUTS)

# The setup floor is +0.3 ns at sign-off, where release 1.3 reads +0.453 ns
# and the repair's own extraction +0.39 ns. Release 1.3's aim of 0.5 made
# the routed repair resize 12 start cells on the read-steering loop, which
# the patch does not reach, so the repair here aims at 0.35 and leaves them.
ECO14_SETUP_MARGIN ?= 0.35
ECO14_HOLD_MARGIN  ?= $(ECO_HOLD_MARGIN)

# New cells are named with the release tag, beside those of releases 1.1
# and 1.3.
ECO14_CONE_SEARCH  = flow/functional_patch_tag.py --tag r14
ECO14_CONE_SCRIPTS = flow/functional_patch.py flow/functional_patch_tag.py

ECO14_EXCEPT_SETTINGS = --changes $(ECO14_REPORTS)/functional_eco.rpt --target eco14-frozen-except

$(ECO14_BUILD)/results/eco_placed.odb: export ECO_FREED_NETS = $(ECO14_FREED_NETS)

$(eval $(call FUNCTIONAL_ECO_LEVEL,ECO14,eco14,$(ECO14_BUILD),$(ECO14_START),$(ECO13_BUILD)/synth/1_synth.v,$(ECO14_RTL),$(NUM_CARRIERS),flow/functional_place.tcl,signoff/trofa_fsync_eco14.toml))

.PHONY: eco14-layout
eco14-layout: eco14-sources $(ECO14_REPORTS)/functional_eco.rpt eco14-check
