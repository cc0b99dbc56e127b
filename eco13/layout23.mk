# ------------------------------------------------------------------------------
# layout23.mk  Release 2.3 laid out in release 2.2's floorplan
# ------------------------------------------------------------------------------

# Release 2.3 of trofa_fsync8 is a new layout of its patched sources by the
# level's flow, in a build folder of its own. It keeps the core of releases
# 2.1 and 2.2, so that the outline, pins, clock root and spare clusters are
# drawn where they stand in release 2.2, and takes every other setting from
# release 2.1. The larger aligner therefore starts above the 53% at which
# the outline is sized.
FSYNC8_23_FLOW     = $(FSYNC8_23_DIR)/flow
FSYNC8_23_RESULTS  = $(FSYNC8_23_FLOW)/results
FSYNC8_23_CHECKS   = $(FSYNC8_23_DIR)/checks
FSYNC8_23_CORE     = 2324.64 1549.80
FSYNC8_23_THREADS ?= 4

FSYNC8_23 = $(FSYNC8) FLOW_BUILD=$(FSYNC8_23_FLOW) RTL_FILES="$(FSYNC8_23_RTL)" \
    CORE_SIZE="$(FSYNC8_23_CORE)" FLOW_THREADS=$(FSYNC8_23_THREADS)

FSYNC8_23_STAGES = synth floorplan place place-timing cts global-route layout path-classes flow-picture ci-flow

.PHONY: $(addprefix fsync8-eco23-,$(FSYNC8_23_STAGES))

$(addprefix fsync8-eco23-,$(FSYNC8_23_STAGES)): fsync8-eco23-%: fsync8-eco23-sources
	$(FSYNC8_23) $*

# ------------------------------------------------------------------------------
# Floorplan kept from release 2.2
# ------------------------------------------------------------------------------

# The outline, every port's shape and the clock root and spare cells must
# match release 2.2's final layout, on the floorplan and on the final layout.
FSYNC8_23_REFERENCE = $(FSYNC8_22_DIR)/results/6_final.def
FSYNC8_23_MATCH     = $(PYTHON) scripts/floorplan_match.py --reference $(FSYNC8_23_REFERENCE)

.PHONY: fsync8-eco23-floorplan-match fsync8-eco23-floorplan-match-selftest

fsync8-eco23-floorplan-match:
	@mkdir -p $(FSYNC8_23_CHECKS)
	$(FSYNC8_23_MATCH) --def $(FSYNC8_23_RESULTS)/2_floorplan.def | tee $(FSYNC8_23_CHECKS)/floorplan_match.txt
	@if [ -f $(FSYNC8_23_RESULTS)/6_final.def ]; then \
	  $(FSYNC8_23_MATCH) --def $(FSYNC8_23_RESULTS)/6_final.def | tee $(FSYNC8_23_CHECKS)/final_match.txt; \
	else echo "fsync8-eco23-floorplan-match: no final layout yet, floorplan only"; fi

# A copy of the floorplan with car_valid[3] moved 0.42 um up the west edge
# must fail on that pin alone.
fsync8-eco23-floorplan-match-selftest:
	@mkdir -p $(FSYNC8_23_CHECKS)/selftest
	awk '/^ *- car_valid\[3\] /{pin = 1} pin && /[+] FIXED [(]/{$$5 += 420; pin = 0} {print}' \
	  $(FSYNC8_23_RESULTS)/2_floorplan.def > $(FSYNC8_23_CHECKS)/selftest/moved_pin.def
	@if $(FSYNC8_23_MATCH) --def $(FSYNC8_23_CHECKS)/selftest/moved_pin.def \
	      > $(FSYNC8_23_CHECKS)/selftest/moved_pin.txt; then \
	  echo "floorplan_match passed a floorplan with a moved pin"; exit 1; fi
	@grep -q '^FAULT pin car_valid\[3\]' $(FSYNC8_23_CHECKS)/selftest/moved_pin.txt \
	  || { cat $(FSYNC8_23_CHECKS)/selftest/moved_pin.txt; exit 1; }
	@test $$(grep -c '^FAULT' $(FSYNC8_23_CHECKS)/selftest/moved_pin.txt) -eq 1 \
	  || { cat $(FSYNC8_23_CHECKS)/selftest/moved_pin.txt; exit 1; }
	@grep '^FAULT' $(FSYNC8_23_CHECKS)/selftest/moved_pin.txt
	@echo "floorplan_match self-test passed"

# ------------------------------------------------------------------------------
# Own checks on the layout
# ------------------------------------------------------------------------------

# Release 2.3 is the level's hand-off release, so the level's layout checks
# and hand-off views (fsync8/layout_checks.mk, fsync8/handoff.mk) read its
# layout. Every check runs, and the target fails at the end if any did.
# Release 2.3 starts above the utilization that the floorplan check allows,
# since it keeps release 2.2's core with a larger aligner.
FSYNC8_23_CHECK_STEPS = fsync8-eco23-floorplan-match fsync8-eco23-floorplan-match-selftest \
                        $(addprefix fsync8-,$(FSYNC8_LAYOUT_CHECKS)) fsync8-eco23-sim-xstate \
                        fsync8-check-selftests fsync8-check-handoff-cells fsync8-check-handoff-cells-selftest \
                        fsync8-eco23-gate-proofs fsync8-eco23-gate-proofs-selftest

.PHONY: fsync8-eco23-checks

fsync8-eco23-checks:
	@failed=""; \
	for step in $(FSYNC8_23_CHECK_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "fsync8-eco23-checks: FAIL in$$failed"; exit 1; fi; \
	echo "fsync8-eco23-checks: PASS"
