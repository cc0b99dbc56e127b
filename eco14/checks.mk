# ------------------------------------------------------------------------------
# checks.mk  Own checks of releases 1.4 and 2.4
# ------------------------------------------------------------------------------

# The checks of releases 1.3 and 2.3 run again on the ECO layouts of releases
# 1.4 and 2.4, which the hand-off views now come from, with their patched RTL,
# benches and synthesized netlists. Release 2.4 keeps release 2.3's
# floorplan and globally placed design, so those come from release 2.3.
.PHONY: eco14-checks eco14-bench-random eco14-check-spares eco14-cut-probe eco14-drain-probe \
        fsync8-eco24-checks fsync8-eco24-floorplan-match fsync8-eco24-check-utilization fsync8-eco24-gate-proofs \
        fsync8-eco24-gate-proofs-selftest fsync8-eco24-sim-xstate fsync8-eco24-bench-random fsync8-eco24-cut-probe \
        fsync8-eco24-drain-probe

# Registers taken over in place are listed apart in the frozen table
ECO14_EXCEPT_SETTINGS     += --renamed $(ECO14_REPORTS)/eco_renamed.txt
FSYNC8_24_EXCEPT_SETTINGS += --renamed $(FSYNC8_24_REPORTS)/eco_renamed.txt

# ------------------------------------------------------------------------------
# Release 1.4
# ------------------------------------------------------------------------------

eco14-checks: eco14-sources
	$(MAKE) --no-print-directory ECO_SYNTH_NETLIST=$(ECO14_BUILD)/synth/1_synth.v ECO_RTL="$(ECO14_RTL)" \
	    ECO_DESIGN=$(ECO14_DESIGN) eco-checks

eco14-bench-random: eco14-sources
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) BENCH_DESIGN=$(ECO14_DESIGN) bench-random

# Spare clusters, which the ECO keeps in release 1.3's places
eco14-check-spares:
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) check-spares check-spares-selftest

# The bench fails with the cut-word compare forced on any one lane
eco14-cut-probe: eco14-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO14_DESIGN) PROBE_LANES="0 1 2 3 4 5" cut-probe

# Probe scenarios that the bench and model disagree on (open since run r31);
# not part of make signoff or CI
eco14-drain-probe: eco14-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO14_DESIGN) PROBE_TEST=backpressure,drain_gaps \
	    PROBE_CASES="tests/cases/probes/drain_cut0_1321.json tests/cases/probes/drain_cut0_1322.json" drain-probe

# ------------------------------------------------------------------------------
# Release 2.4
# ------------------------------------------------------------------------------

FSYNC8_24_CHECKS = $(FSYNC8_24_DIR)/checks

# The outline, ports, clock root and spare cells of the final layout against
# release 2.2's, as for release 2.3
fsync8-eco24-floorplan-match:
	@mkdir -p $(FSYNC8_24_CHECKS)
	$(FSYNC8_23_MATCH) --def $(FSYNC8_24_RESULTS)/6_final.def | tee $(FSYNC8_24_CHECKS)/final_match.txt

# The patched netlist against the kept floorplan's core
fsync8-eco24-check-utilization:
	$(MAKE) --no-print-directory SYNTH_NETLIST=$(FSYNC8_24_BUILD)/synth/1_synth.v fsync8-check-utilization

# Gated units of release 2.4 against the ungated ones of release 1.4
FSYNC8_24_PROOF_SETTINGS = GATE_PROOF_REFERENCE=$(ECO14_SRC) GATE_PROOF_GATED=$(FSYNC8_24_SRC) \
    GATE_PROOF_DIR=$(FSYNC8_24_DIR)/gate_proofs

fsync8-eco24-gate-proofs fsync8-eco24-gate-proofs-selftest: fsync8-eco24-%: eco14-sources fsync8-eco24-sources
	$(MAKE) --no-print-directory $(FSYNC8_24_PROOF_SETTINGS) fsync8-$*

fsync8-eco24-sim-xstate: fsync8-eco24-sources
	$(MAKE) --no-print-directory FSYNC8_RTL="$(FSYNC8_24_RTL)" fsync8-sim-xstate

fsync8-eco24-bench-random: fsync8-eco24-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_24_DESIGN) bench-random

fsync8-eco24-cut-probe: fsync8-eco24-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_24_DESIGN) PROBE_LANES="0 1 2 3 4 5 6 7" cut-probe

fsync8-eco24-drain-probe: fsync8-eco24-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_24_DESIGN) PROBE_TEST=backpressure,drain_gaps \
	    PROBE_CASES="tests/cases/probes/drain8_cut0_1321.json tests/cases/probes/drain8_cut0_1322.json" drain-probe

# Every check of release 2.3 on release 2.4's layout; every check runs, and
# the target fails at the end if any did.
FSYNC8_24_CHECK_STEPS = fsync8-eco24-floorplan-match \
                        $(addprefix fsync8-,$(filter-out check-utilization,$(FSYNC8_LAYOUT_CHECKS))) \
                        fsync8-eco24-check-utilization fsync8-eco24-sim-xstate fsync8-check-selftests \
                        fsync8-check-handoff-cells fsync8-check-handoff-cells-selftest \
                        fsync8-eco24-gate-proofs fsync8-eco24-gate-proofs-selftest

fsync8-eco24-checks:
	@failed=""; \
	for step in $(FSYNC8_24_CHECK_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "fsync8-eco24-checks: FAIL in$$failed"; exit 1; fi; \
	echo "fsync8-eco24-checks: PASS"

# ------------------------------------------------------------------------------
# Reload after rst_n
# ------------------------------------------------------------------------------
.PHONY: eco14-reload-probe fsync8-eco24-reload-probe

# The reload test passes with reload_request or cfg_ack reaching the
# register file's synchronizer late
eco14-reload-probe: eco14-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO14_DESIGN) reload-probe

fsync8-eco24-reload-probe: fsync8-eco24-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_24_DESIGN) reload-probe
