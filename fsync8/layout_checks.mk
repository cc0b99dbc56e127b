# ------------------------------------------------------------------------------
# layout_checks.mk  Own checks on the eight-carrier layout
# ------------------------------------------------------------------------------

# The checks of scripts/checks.mk, tools/checks.mk and flow/handoff.mk run in
# a second make with the level's hand-off settings (fsync8/handoff.mk), so
# they read its final layout and hand-off parasitics and write their reports
# beside its insertion table's clock reports. The floorplan and synthesized
# netlist are those of the same layout.
FSYNC8_LAYOUT_RESULTS ?= $(FSYNC8_23_RESULTS)

FSYNC8_CHECK = $(FSYNC8_HANDOFF) CHECKS_DIR=$(FSYNC8_CHECKS_DIR) LAYOUT_RESULTS=$(FSYNC8_LAYOUT_RESULTS) \
    FLOORPLAN_CONFIG=flow/fsync8/config.mk CHECKS_TOP=trofa_fsync8 CHECKS_CARRIERS=8 \
    CHANNEL_SRAMS=8 CHANNEL_ROWS=4 SPARE_LIMIT=450

# Insertion, skew and slew per domain at slow and fast in both modes; crossing
# skew at slow, typical and fast with the divided-clock phase on the final
# netlist; no TopMetal2; the two lane channels of four SRAM rows; starting
# utilization of the synthesized netlist; spare clusters; floorplan and scan
# targets of the globally placed design; four-state reset and scan shift on
# the final netlist; timing models against the block in both modes
FSYNC8_LAYOUT_CHECKS = check-clock divided-clocks check-tm2 check-channels check-utilization check-spares \
                       check-floorplan sim-phase-netlist sim-xstate-netlist sim-scan sim-scan-selftest check-models \
                       check-models-selftest

.PHONY: fsync8-checks fsync8-sim-xstate fsync8-check-selftests $(addprefix fsync8-,$(FSYNC8_LAYOUT_CHECKS))

$(addprefix fsync8-,$(FSYNC8_LAYOUT_CHECKS)): fsync8-%:
	$(FSYNC8_CHECK) $*

# Four-state reset on the level's RTL
fsync8-sim-xstate: fsync8-sources
	$(FSYNC8_CHECK) CHECKS_RTL="$(FSYNC8_RTL)" sim-xstate

# Each check seen to fail on a bad input
fsync8-check-selftests:
	$(FSYNC8_CHECK) check-utilization-selftest check-tm2-selftest check-channels-selftest \
	  check-spares-selftest check-floorplan-selftest

# ------------------------------------------------------------------------------
# All of them
# ------------------------------------------------------------------------------

# Every check runs, and the target fails at the end if any did.
FSYNC8_CHECK_STEPS = fsync8-check-clock fsync8-divided-clocks fsync8-check-tm2 fsync8-check-channels \
                     fsync8-check-utilization fsync8-check-spares fsync8-check-floorplan fsync8-sim-xstate \
                     fsync8-sim-xstate-netlist fsync8-sim-scan fsync8-sim-scan-selftest fsync8-check-models fsync8-check-selftests \
                     fsync8-check-models-selftest fsync8-check-handoff-cells fsync8-check-handoff-cells-selftest \
                     fsync8-gate-proofs fsync8-gate-proofs-selftest

fsync8-checks:
	@failed=""; \
	for step in $(FSYNC8_CHECK_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "fsync8-checks: FAIL in$$failed"; exit 1; fi; \
	echo "fsync8-checks: PASS"
