# ------------------------------------------------------------------------------
# checks.mk  Own checks of releases 1.5 and 2.5
# ------------------------------------------------------------------------------

# The checks of releases 1.4 and 2.4 run again on the ECO layouts of releases
# 1.5 and 2.5, which the hand-off views now come from, with their patched RTL,
# benches and synthesized netlists. Release 2.5 keeps release 2.3's
# floorplan and globally placed design, so those come from release 2.3.
.PHONY: eco15-checks eco15-bench-random eco15-check-spares eco15-cut-probe eco15-drain-probe \
        fsync8-eco25-checks fsync8-eco25-floorplan-match fsync8-eco25-check-utilization fsync8-eco25-gate-proofs \
        fsync8-eco25-gate-proofs-selftest fsync8-eco25-sim-xstate fsync8-eco25-bench-random fsync8-eco25-cut-probe \
        fsync8-eco25-drain-probe

# Registers taken over in place are listed apart in the frozen table
ECO15_EXCEPT_SETTINGS     += --renamed $(ECO15_REPORTS)/eco_renamed.txt
FSYNC8_25_EXCEPT_SETTINGS += --renamed $(FSYNC8_25_REPORTS)/eco_renamed.txt

# ------------------------------------------------------------------------------
# Release 1.5
# ------------------------------------------------------------------------------

eco15-checks: eco15-sources
	$(MAKE) --no-print-directory ECO_SYNTH_NETLIST=$(ECO15_BUILD)/synth/1_synth.v ECO_RTL="$(ECO15_RTL)" \
	    ECO_DESIGN=$(ECO15_DESIGN) eco-checks

eco15-bench-random: eco15-sources
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) BENCH_DESIGN=$(ECO15_DESIGN) bench-random

# Spare clusters, which the ECOs keep in release 1.2's places
eco15-check-spares:
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) check-spares check-spares-selftest

# The bench fails with the cut-word compare forced on any one lane
eco15-cut-probe: eco15-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO15_DESIGN) PROBE_LANES="0 1 2 3 4 5" cut-probe

# Probe scenarios that the bench and model disagree on (open since run r31);
# not part of make signoff or CI
eco15-drain-probe: eco15-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO15_DESIGN) PROBE_TEST=backpressure,drain_gaps \
	    PROBE_CASES="tests/cases/probes/drain_cut0_1321.json tests/cases/probes/drain_cut0_1322.json" drain-probe

# ------------------------------------------------------------------------------
# Release 2.5
# ------------------------------------------------------------------------------

FSYNC8_25_CHECKS = $(FSYNC8_25_DIR)/checks

# The outline, ports, clock root and spare cells of the final layout against
# release 2.2's, as for releases 2.3 and 2.4
fsync8-eco25-floorplan-match:
	@mkdir -p $(FSYNC8_25_CHECKS)
	$(FSYNC8_23_MATCH) --def $(FSYNC8_25_RESULTS)/6_final.def | tee $(FSYNC8_25_CHECKS)/final_match.txt

# The patched netlist against the kept floorplan's core
fsync8-eco25-check-utilization:
	$(MAKE) --no-print-directory SYNTH_NETLIST=$(FSYNC8_25_BUILD)/synth/1_synth.v fsync8-check-utilization

# Gated units of release 2.5 against the ungated ones of release 1.5
FSYNC8_25_PROOF_SETTINGS = GATE_PROOF_REFERENCE=$(ECO15_SRC) GATE_PROOF_GATED=$(FSYNC8_25_SRC) \
    GATE_PROOF_DIR=$(FSYNC8_25_DIR)/gate_proofs

fsync8-eco25-gate-proofs fsync8-eco25-gate-proofs-selftest: fsync8-eco25-%: eco15-sources fsync8-eco25-sources
	$(MAKE) --no-print-directory $(FSYNC8_25_PROOF_SETTINGS) fsync8-$*

fsync8-eco25-sim-xstate: fsync8-eco25-sources
	$(MAKE) --no-print-directory FSYNC8_RTL="$(FSYNC8_25_RTL)" fsync8-sim-xstate

fsync8-eco25-bench-random: fsync8-eco25-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_25_DESIGN) bench-random

fsync8-eco25-cut-probe: fsync8-eco25-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_25_DESIGN) PROBE_LANES="0 1 2 3 4 5 6 7" cut-probe

fsync8-eco25-drain-probe: fsync8-eco25-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_25_DESIGN) PROBE_TEST=backpressure,drain_gaps \
	    PROBE_CASES="tests/cases/probes/drain8_cut0_1321.json tests/cases/probes/drain8_cut0_1322.json" drain-probe

# Every check of release 2.4 on release 2.5's layout; every check runs, and
# the target fails at the end if any did.
FSYNC8_25_CHECK_STEPS = fsync8-eco25-floorplan-match \
                        $(addprefix fsync8-,$(filter-out check-utilization,$(FSYNC8_LAYOUT_CHECKS))) \
                        fsync8-eco25-check-utilization fsync8-eco25-sim-xstate fsync8-check-selftests \
                        fsync8-check-handoff-cells fsync8-check-handoff-cells-selftest \
                        fsync8-eco25-gate-proofs fsync8-eco25-gate-proofs-selftest

fsync8-eco25-checks:
	@failed=""; \
	for step in $(FSYNC8_25_CHECK_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "fsync8-eco25-checks: FAIL in$$failed"; exit 1; fi; \
	echo "fsync8-eco25-checks: PASS"

# ------------------------------------------------------------------------------
# Reload after rst_n
# ------------------------------------------------------------------------------
.PHONY: eco15-reload-probe fsync8-eco25-reload-probe

# The reload test passes with reload_request or cfg_ack reaching the
# register file's synchronizer late
eco15-reload-probe: eco15-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO15_DESIGN) reload-probe

fsync8-eco25-reload-probe: fsync8-eco25-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_25_DESIGN) reload-probe
