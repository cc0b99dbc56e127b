# ------------------------------------------------------------------------------
# checks.mk  Own checks of release 1.3
# ------------------------------------------------------------------------------

# The checks of release 1.1 run again on release 1.3's all-layer ECO layout,
# which the hand-off views now come from, with its patched RTL, bench and
# synthesized netlist in place of release 1.2's.
.PHONY: eco13-checks eco13-bench-random eco13-check-spares eco13-cut-probe eco13-drain-probe

eco13-checks: eco13-sources
	$(MAKE) --no-print-directory ECO_SYNTH_NETLIST=$(ECO13_BUILD)/synth/1_synth.v ECO_RTL="$(ECO13_RTL)" \
	    ECO_DESIGN=$(ECO13_DESIGN) eco-checks

eco13-bench-random: eco13-sources
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) BENCH_DESIGN=$(ECO13_DESIGN) bench-random

# Spare clusters, which the ECO keeps in release 1.2's places
eco13-check-spares:
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) check-spares check-spares-selftest

# The bench fails with the cut-word compare forced on any one lane
eco13-cut-probe: eco13-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO13_DESIGN) PROBE_LANES="0 1 2 3 4 5" cut-probe

# Probe scenarios that the release's bench and model disagree on (open,
# run r31); not part of make signoff or CI
eco13-drain-probe: eco13-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO13_DESIGN) PROBE_TEST=backpressure,drain_gaps \
	    PROBE_CASES="tests/cases/probes/drain_cut0_1321.json tests/cases/probes/drain_cut0_1322.json" drain-probe
