# ------------------------------------------------------------------------------
# checks.mk  Own checks on the ECO layout
# ------------------------------------------------------------------------------

# The checks of scripts/checks.mk and tools/checks.mk run on the layout that
# the hand-off views come from, the ECO layout unless HANDOFF_LAYOUT_DIR and
# HANDOFF_STEM name another, with the hand-off parasitics. Their reports go
# to the folder of the insertion table's clock reports.
ECO_SYNTH_NETLIST ?= build/eco/synth/1_synth.v
ECO_FLOORPLAN_DEF ?= $(FLOW_RESULTS)/2_floorplan.def

ECO_CHECK = $(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS)

.PHONY: eco-checks eco-check-clock eco-divided-clocks eco-check-tm2 eco-check-channels eco-check-utilization \
        eco-sim-phase-netlist eco-sim-xstate eco-sim-xstate-netlist eco-sim-scan eco-sim-scan-selftest eco-bench-random \
        eco-check-selftests

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Insertion, skew and slew per domain at slow and fast in both modes
eco-check-clock:
	$(ECO_CHECK) check-clock

# Crossing skew at slow, typical and fast, and the divided-clock phase on the
# ECO netlist after reset and after scan shift
eco-divided-clocks:
	$(ECO_CHECK) CHECKS_NETLIST=$(HANDOFF_NETLIST) divided-clocks

eco-sim-phase-netlist:
	$(ECO_CHECK) CHECKS_NETLIST=$(HANDOFF_NETLIST) sim-phase-netlist

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

eco-check-tm2:
	$(ECO_CHECK) FINAL_GDS=$(HANDOFF_GDS) check-tm2

# Spare cells stand in the channels like any other cell, so they are counted.
eco-check-channels:
	$(ECO_CHECK) CHANNEL_DEF=$(HANDOFF_DEF) check-channels

# The patched netlist against the frozen floorplan's core
eco-check-utilization:
	$(ECO_CHECK) FLOORPLAN_DEF=$(ECO_FLOORPLAN_DEF) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) check-utilization

# ------------------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------------------

# Four-state reset on the patched RTL and on the ECO netlist
eco-sim-xstate: eco-sources
	$(ECO_CHECK) CHECKS_RTL="$(ECO_RTL)" sim-xstate

eco-sim-xstate-netlist:
	$(ECO_CHECK) CHECKS_NETLIST=$(HANDOFF_NETLIST) sim-xstate-netlist

# Scan shift through every chain of the ECO netlist, and its self-test
eco-sim-scan:
	$(ECO_CHECK) SCAN_NETLIST=$(HANDOFF_NETLIST) sim-scan

eco-sim-scan-selftest:
	$(ECO_CHECK) SCAN_NETLIST=$(HANDOFF_NETLIST) sim-scan-selftest

# Patched RTL and bench from random start states
eco-bench-random: eco-sources
	$(ECO_CHECK) BENCH_DESIGN=$(ECO_DESIGN) bench-random

# ------------------------------------------------------------------------------
# Self-tests of the checks
# ------------------------------------------------------------------------------

eco-check-selftests:
	$(ECO_CHECK) check-utilization-selftest check-tm2-selftest
	$(ECO_CHECK) CHANNEL_DEF=$(HANDOFF_DEF) check-channels-selftest

# ------------------------------------------------------------------------------
# All of them
# ------------------------------------------------------------------------------

# Every check runs, and the target fails at the end if any did.
ECO_CHECK_STEPS = eco-check-clock eco-divided-clocks eco-check-tm2 eco-check-channels eco-check-utilization \
                  eco-sim-xstate eco-sim-xstate-netlist eco-sim-scan eco-sim-scan-selftest check-models eco-check-selftests \
                  check-models-selftest

eco-checks:
	@failed=""; \
	for step in $(ECO_CHECK_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL in$$failed"; exit 1; fi; \
	echo "eco-checks: PASS"
