# ------------------------------------------------------------------------------
# checks23.mk  Own checks of release 2.3 outside the layout
# ------------------------------------------------------------------------------

# The gate proofs take release 2.3's gated units against release 1.3's
# ungated ones, and the four-state reset release 2.3's RTL.
FSYNC8_23_PROOF_SETTINGS = GATE_PROOF_REFERENCE=$(ECO13_SRC) GATE_PROOF_GATED=$(FSYNC8_23_SRC) \
    GATE_PROOF_DIR=$(FSYNC8_23_DIR)/gate_proofs

.PHONY: fsync8-eco23-gate-proofs fsync8-eco23-gate-proofs-selftest fsync8-eco23-sim-xstate fsync8-eco23-bench-random fsync8-eco23-cut-probe fsync8-eco23-drain-probe

fsync8-eco23-gate-proofs fsync8-eco23-gate-proofs-selftest: fsync8-eco23-%: eco13-sources fsync8-eco23-sources
	$(MAKE) --no-print-directory $(FSYNC8_23_PROOF_SETTINGS) fsync8-$*

fsync8-eco23-sim-xstate: fsync8-eco23-sources
	$(MAKE) --no-print-directory FSYNC8_RTL="$(FSYNC8_23_RTL)" fsync8-sim-xstate

fsync8-eco23-bench-random: fsync8-eco23-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_23_DESIGN) bench-random

# The bench fails with the cut-word compare forced on any one lane
fsync8-eco23-cut-probe: fsync8-eco23-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_23_DESIGN) PROBE_LANES="0 1 2 3 4 5 6 7" cut-probe

# Probe scenarios that the release's bench and model disagree on (open,
# run r31); not part of make signoff or CI
fsync8-eco23-drain-probe: fsync8-eco23-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_23_DESIGN) PROBE_TEST=backpressure,drain_gaps \
	    PROBE_CASES="tests/cases/probes/drain8_cut0_1321.json tests/cases/probes/drain8_cut0_1322.json" drain-probe
