# ------------------------------------------------------------------------------
# checks.mk  Own checks of releases 1.2 and 2.2
# ------------------------------------------------------------------------------

# The checks of release 1.1 and 2.1 run again, on the metal-only layouts
# that the hand-off views now come from, with each release's patched RTL,
# bench and synthesized netlist in place of its predecessor's.
.PHONY: eco12-checks eco12-bench-random eco12-check-spares fsync8-eco22-checks fsync8-eco22-bench-random

eco12-checks: eco12-sources
	$(MAKE) --no-print-directory ECO_SYNTH_NETLIST=$(ECO12_BUILD)/synth/1_synth.v ECO_RTL="$(ECO12_RTL)" \
	    ECO_DESIGN=$(ECO12_DESIGN) eco-checks

eco12-bench-random: eco12-sources
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) BENCH_DESIGN=$(ECO12_DESIGN) bench-random

# Spare clusters of the layout, as reported for release 1.1
eco12-check-spares:
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) check-spares check-spares-selftest

# The utilization and four-state checks take release 2.2's netlist and RTL,
# and the gate proofs its gated units against release 1.2's ungated ones.
FSYNC8_22_CHECK_SETTINGS = SYNTH_NETLIST=$(FSYNC8_22_DIR)/synth/1_synth.v FSYNC8_RTL="$(FSYNC8_22_RTL)" \
    GATE_PROOF_REFERENCE=$(ECO12_SRC) GATE_PROOF_GATED=$(FSYNC8_22_SRC) GATE_PROOF_DIR=$(FSYNC8_22_DIR)/gate_proofs

fsync8-eco22-checks: eco12-sources fsync8-eco22-sources
	$(MAKE) --no-print-directory $(FSYNC8_22_CHECK_SETTINGS) fsync8-checks

fsync8-eco22-bench-random: fsync8-eco22-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_22_DESIGN) bench-random

# Gate proofs of release 2.2, which CI runs
.PHONY: fsync8-eco22-gate-proofs fsync8-eco22-gate-proofs-selftest
fsync8-eco22-gate-proofs fsync8-eco22-gate-proofs-selftest: fsync8-eco22-%: eco12-sources fsync8-eco22-sources
	$(MAKE) --no-print-directory $(FSYNC8_22_CHECK_SETTINGS) fsync8-$*
