# ------------------------------------------------------------------------------
# checks.mk  Simulator runs of the project's own checks
# ------------------------------------------------------------------------------
# Each run writes build/checks/<target>.log, and a run that ends without its
# PASS line fails even where the simulator exits 0.

CHECKS_DIR      := build/checks
CHECKS_THREADS  := 4
KIT_REF         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS     := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS     := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_RTL      ?= $(sort $(wildcard rtl/*.sv))
CHECKS_NETLIST  ?= $(HANDOFF_NETLIST)
SCAN_NETLIST    ?= $(HANDOFF_NETLIST)
CHECKS_SEED     ?= 1

# Level under test: its top module and carrier count
CHECKS_TOP      ?= trofa_fsync
CHECKS_CARRIERS ?= 6

SIMULATE        := poppy sim --threads $(CHECKS_THREADS) -nospecify +define+FUNCTIONAL \
                   +define+LEVEL_TOP=$(CHECKS_TOP) +define+LEVEL_CARRIERS=$(CHECKS_CARRIERS) \
                   --seed $(CHECKS_SEED)

# Runs a bench and keeps its log. Arguments: log name, top, sources and options.
define checks_run
	@mkdir -p $(CHECKS_DIR)
	$(SIMULATE) --top $(2) $(3) > $(CHECKS_DIR)/$(1).log 2>&1 || { tail -n 40 $(CHECKS_DIR)/$(1).log; exit 1; }
	@tail -n 40 $(CHECKS_DIR)/$(1).log
	@grep -q " PASS$$" $(CHECKS_DIR)/$(1).log
endef

.PHONY: sim-phase sim-phase-netlist sim-xstate sim-xstate-netlist sim-scan sim-scan-selftest sim-checks

# ------------------------------------------------------------------------------
# Divided clock phase after reset and scan shift
# ------------------------------------------------------------------------------
sim-phase:
	$(call checks_run,sim_phase,divider_phase_tb,sim/divider_phase_tb.sv $(CHECKS_RTL) $(CELL_MODELS) $(SRAM_MODELS))

# Each shift fills a whole chain, so the longest chain (the scan flops over
# the chains, plus a margin for uneven lengths) sets its length.
sim-phase-netlist:
	@test -f "$(CHECKS_NETLIST)" || { echo "sim-phase-netlist: no netlist"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/probes
	$(PYTHON) scripts/netlist_probes.py $(CHECKS_NETLIST) -o $(CHECKS_DIR)/probes/divider_probes.svh
	$(eval PHASE_SHIFT := $(shell echo $$(( $$(grep -c -E '^\s*sg13g2_sdfrbp' $(CHECKS_NETLIST)) / 8 + 16 ))))
	$(call checks_run,sim_phase_netlist,divider_phase_tb,+define+DIVIDER_PROBES +incdir+$(CHECKS_DIR)/probes \
	    +shift_cycles=$(PHASE_SHIFT) sim/divider_phase_tb.sv $(CHECKS_NETLIST) $(CELL_MODELS) $(SRAM_MODELS))

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------
sim-xstate:
	$(call checks_run,sim_xstate,reset_xstate_tb,sim/reset_xstate_tb.sv $(CHECKS_RTL) $(CELL_MODELS) $(SRAM_MODELS))

sim-xstate-netlist:
	@test -f "$(CHECKS_NETLIST)" || { echo "sim-xstate-netlist: no netlist"; exit 1; }
	$(call checks_run,sim_xstate_netlist,reset_xstate_tb,+known_data \
	    sim/reset_xstate_tb.sv $(CHECKS_NETLIST) $(CELL_MODELS) $(SRAM_MODELS))

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
# Every scan flop must sit on a chain, so the flops on the chains are summed
# and compared with the scan flops in the netlist, which also bound the search.
sim-scan:
	@test -f "$(SCAN_NETLIST)" || { echo "sim-scan: no stitched netlist at $(SCAN_NETLIST)"; exit 1; }
	$(eval SCAN_CELLS := $(shell grep -c -E '^\s*sg13g2_sdfrbp' $(SCAN_NETLIST)))
	$(call checks_run,sim_scan,scan_shift_tb,+max_length=$(SCAN_CELLS) +scan_cells=$(SCAN_CELLS) \
	    sim/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS))

# A copy of the netlist whose first scan flop takes its scan input from a
# tie cell must fail, since that chain can no longer return the pattern.
sim-scan-selftest:
	@test -f "$(SCAN_NETLIST)" || { echo "sim-scan-selftest: no stitched netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/selftest
	sed "0,/^ *\.SCD(.*),\?$$/s//    .SCD(1'b0),/" $(SCAN_NETLIST) > $(CHECKS_DIR)/selftest/broken_chain.v
	@! cmp -s $(CHECKS_DIR)/selftest/broken_chain.v $(SCAN_NETLIST) \
	  || { echo "sim-scan-selftest: the broken chain was not made"; exit 1; }
	@if $(MAKE) --no-print-directory SCAN_NETLIST=$(CHECKS_DIR)/selftest/broken_chain.v \
	      CHECKS_DIR=$(CHECKS_DIR)/selftest sim-scan > $(CHECKS_DIR)/selftest/broken_chain.txt 2>&1; then \
	  echo "sim-scan passed a netlist with a broken chain"; exit 1; fi
	@grep -q "SCAN SHIFT FAIL" $(CHECKS_DIR)/selftest/sim_scan.log \
	  || { tail -n 20 $(CHECKS_DIR)/selftest/broken_chain.txt; exit 1; }
	@grep -m 3 "FAIL" $(CHECKS_DIR)/selftest/sim_scan.log
	@echo "sim-scan self-test passed"

sim-checks: sim-phase sim-xstate

# ------------------------------------------------------------------------------
# Bench from random start states
# ------------------------------------------------------------------------------
# Every bench run from each seed's random start state of the design; a run
# passes only with its BENCH PASS line. BENCH_DESIGN names the design
# description whose RTL and bench are run, such as the patched copy's
# build/eco/src/design.json, which make eco-sources writes. The bench top,
# the design top that starts in a random state and the clock period come
# from that description.
RANDOM_SEEDS  ?= 1 2 3 4 5 6 7 8 9 10 11 12
BENCH_DESIGN  ?= design.json
BENCH_QUERY    = $(PYTHON) -c "import json; design = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))"
BENCH_TESTS    = $(shell $(call BENCH_QUERY,a.split('=')[1] for a in design['bench']['plusargs']))
BENCH_SOURCES  = $(shell $(call BENCH_QUERY,design['bench']['files'] + design['files']))
BENCH_TOP      = $(shell $(call BENCH_QUERY,[design['bench']['top']]))
BENCH_DUT      = $(shell $(call BENCH_QUERY,[design['top']]))
BENCH_PERIOD   = $(shell $(call BENCH_QUERY,[str(design['clocks'][0]['period_ns'])]))
RANDOM_DIR    ?= $(CHECKS_DIR)/random_start$(if $(filter design.json,$(BENCH_DESIGN)),,_$(subst /,_,$(patsubst %/design.json,%,$(BENCH_DESIGN))))

.PHONY: bench-random
bench-random:
	@test -f $(BENCH_DESIGN) || { echo "bench-random: no design description $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(RANDOM_DIR)
	@for seed in $(RANDOM_SEEDS); do for test in $(BENCH_TESTS); do echo "$$seed $$test"; done; done \
	  | xargs -P 4 -n 2 sh -c 'poppy sim --threads 1 -nospecify +define+FUNCTIONAL --top $(BENCH_TOP) \
	      --timescale 1ns/1ps $(BENCH_SOURCES) $(CELL_MODELS) $(SRAM_MODELS) \
	      +test=$$1 +period_ns=$(BENCH_PERIOD) --two-state=random:$$0 --two-state-module $(BENCH_DUT) \
	      > $(RANDOM_DIR)/$$1_$$0.log 2>&1; \
	    if grep -q "BENCH PASS" $(RANDOM_DIR)/$$1_$$0.log; then echo "pass seed $$0 $$1"; else echo "FAIL seed $$0 $$1"; fi' \
	  | sort -k3 | tee $(RANDOM_DIR)/summary.txt
	@! grep -q FAIL $(RANDOM_DIR)/summary.txt && echo "bench-random: every run passed from $(words $(RANDOM_SEEDS)) random start states"
