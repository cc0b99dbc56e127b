# ------------------------------------------------------------------------------
# layout.mk  Release 1.3 as an ECO on the release-1.2 layout
# ------------------------------------------------------------------------------

# Release 1.3 takes the all-layer ECO steps of release 1.1, with release
# 1.2's routed database as start and its synthesized netlist as the old
# netlist. The spare clusters are already placed there, so the placement
# step adds none and leaves their connections as they are.
ECO13_BUILD = $(ECO13_DIR)
ECO13_START = $(ECO12_DIR)/results/6_final

ECO13_PLACE_SETUP_MARGIN ?= $(ECO_PLACE_SETUP_MARGIN)
ECO13_PLACE_INPUTS = $(FLOW_SETTINGS) flow/functional_eco.mk eco13/layout.mk flow/functional_place.tcl \
                     flow/global_route.tcl flow/modes.tcl constraints/func.sdc constraints/shift.sdc

# The route and the routed repair hold the nets of release 1.2's metal-only
# change (its cut, routed and branched nets) around each detailed route, so
# that they keep their wiring exactly. Both read the holding step in place
# of the flow's global-route settings.
ECO13_HELD_CHANGES   = $(ECO12_DIR)/objects/metal_eco_changes.txt
ECO13_ROUTE_SETUP    = flow/functional_route_setup.tcl
ECO13_ROUTE_SCRIPT   = flow/functional_route_held.tcl
ECO13_ROUTE_SETTINGS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(ECO13_ROUTE_SETUP) ECO_HELD_CHANGES=$(abspath $(ECO13_HELD_CHANGES))
ECO13_ROUTE_INPUTS   = $(FLOW_SETTINGS) $(ECO13_ROUTE_SCRIPT) $(ECO13_ROUTE_SETUP) flow/global_route.tcl $(ECO13_HELD_CHANGES)
ECO13_REPAIR_INPUTS  = $(ECO13_ROUTE_SETUP) $(ECO13_HELD_CHANGES)

# The routed repair aims past the setup target of +0.3 ns at the slow corner.
# The repair on placement parasitics acts on new cells alone and leaves the
# read-steering loop below zero once routed (-0.18 ns), because its start
# cells (rec_rd_ptr_q and the record compare) now drive the copied cones as
# well. The routed repair then loses part of its margin to the rerouted nets
# of the cells that it sizes up: 0.5 ends at +0.39 ns in its own extraction
# and +0.45 ns at sign-off.
ECO13_SETUP_MARGIN ?= 0.5
ECO13_HOLD_MARGIN  ?= $(ECO_HOLD_MARGIN)

# The layout holds release 1.1's copied cells, so the new ones are named
# with the release tag.
ECO13_CONE_SEARCH  = flow/functional_patch_tag.py --tag r13
ECO13_CONE_SCRIPTS = flow/functional_patch.py flow/functional_patch_tag.py

# The except list of the frozen table names the removed and moved cells of
# the change report and the new clock-tree cells.
ECO13_EXCEPT_SETTINGS = --changes $(ECO13_REPORTS)/functional_eco.rpt --target eco13-frozen-except

$(eval $(call FUNCTIONAL_ECO_LEVEL,ECO13,eco13,$(ECO13_BUILD),$(ECO13_START),$(ECO12_DIR)/synth/1_synth.v,$(ECO13_RTL),$(NUM_CARRIERS),flow/functional_place.tcl,signoff/trofa_fsync_eco13.toml))

.PHONY: eco13-layout
eco13-layout: eco13-sources $(ECO13_REPORTS)/functional_eco.rpt eco13-check eco13-check-kept

# ------------------------------------------------------------------------------
# Wiring and cells kept from release 1.2
# ------------------------------------------------------------------------------

# Each held net's statement in the final DEF, connections and wiring, must
# equal its statement in release 1.2's, and so must the line of every spare
# cell and fixed cell (clock root, scan clock cells, SRAMs).
ECO13_CHECKS    = $(ECO13_DIR)/checks
ECO13_KEPT_AWK  = 'FNR == NR { if ($$1 ~ /^(cut_net|route|branch)$$/) held[$$2] = 1; next } \
    /^COMPONENTS / { section = "cells" } /^NETS / { section = "nets" } /^END / { section = "" } \
    section == "cells" && $$1 == "-" && ($$2 ~ /^spare_/ || / [+] FIXED /) { print } \
    section == "nets" && $$1 == "-" { kept = ($$2 in held); if (kept) found++ } \
    section == "nets" && kept { print; if (/;[ \t]*$$/) kept = 0 } \
    END { if (found != length(held)) { print "missing held nets: " length(held) - found; exit 1 } }'
ECO13_KEPT_DEF ?= $(ECO13_RESULTS)/eco_final.def

.PHONY: eco13-check-kept eco13-check-kept-selftest

eco13-check-kept:
	@mkdir -p $(ECO13_CHECKS)
	awk $(ECO13_KEPT_AWK) $(ECO13_HELD_CHANGES) $(ECO13_START).def > $(ECO13_CHECKS)/kept_start.txt
	awk $(ECO13_KEPT_AWK) $(ECO13_HELD_CHANGES) $(ECO13_KEPT_DEF) > $(ECO13_CHECKS)/kept_final.txt \
	  || { tail -n 1 $(ECO13_CHECKS)/kept_final.txt; exit 1; }
	@echo "$$(grep -c '^ *- spare_' $(ECO13_CHECKS)/kept_start.txt) spare cells," \
	  "$$(grep -c '[+] FIXED' $(ECO13_CHECKS)/kept_start.txt) fixed cells," \
	  "$$(awk '$$1 ~ /^(cut_net|route|branch)$$/ {print $$2}' $(ECO13_HELD_CHANGES) | sort -u | wc -l) held nets"
	@if diff $(ECO13_CHECKS)/kept_start.txt $(ECO13_CHECKS)/kept_final.txt > $(ECO13_CHECKS)/kept_diff.txt; then \
	  echo "KEPT LAYOUT PASS $(ECO13_KEPT_DEF)"; \
	else head -n 20 $(ECO13_CHECKS)/kept_diff.txt; echo "KEPT LAYOUT FAIL $(ECO13_KEPT_DEF)"; exit 1; fi

# A copy of the final DEF with the first point of one held net moved by
# one database unit must fail.
eco13-check-kept-selftest:
	@mkdir -p $(ECO13_CHECKS)/selftest
	awk 'FNR == NR { if ($$1 == "route") net = $$2; next } \
	     $$1 == "-" && $$2 == net { moving = 1 } \
	     moving && /ROUTED/ { match($$0, /[(] [0-9]+ /); \
	       $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 1) substr($$0, RSTART + RLENGTH - 1); moving = 0 } \
	     { print }' $(ECO13_HELD_CHANGES) $(ECO13_RESULTS)/eco_final.def > $(ECO13_CHECKS)/selftest/moved_wire.def
	@if $(MAKE) --no-print-directory ECO13_KEPT_DEF=$(ECO13_CHECKS)/selftest/moved_wire.def \
	      ECO13_CHECKS=$(ECO13_CHECKS)/selftest eco13-check-kept > $(ECO13_CHECKS)/selftest/moved_wire.txt 2>&1; then \
	  echo "eco13-check-kept passed a layout with a moved wire"; exit 1; fi
	@grep -q '^KEPT LAYOUT FAIL' $(ECO13_CHECKS)/selftest/moved_wire.txt || { cat $(ECO13_CHECKS)/selftest/moved_wire.txt; exit 1; }
	@grep '^[<>]' $(ECO13_CHECKS)/selftest/moved_wire.txt | cut -c1-100
	@echo "eco13-check-kept self-test passed"
