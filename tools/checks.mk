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

# ------------------------------------------------------------------------------
# Cut-word compare probe
# ------------------------------------------------------------------------------
# The bench's drain_gaps test (with backpressure) on copies of the level's
# RTL in which the aligner's cut-word compare, at_cut, is forced true on one
# lane, one copy a lane. The unaltered RTL must end BENCH PASS and every copy
# BENCH FAIL; a copy in which the compare line is not found fails the probe,
# and so does a run that ends with neither line.
PROBE_LANES    ?= 0 1 2 3 4 5
PROBE_TEST     ?= backpressure,drain_gaps
PROBE_DIR      ?= $(CHECKS_DIR)/cut_probe$(if $(filter design.json,$(BENCH_DESIGN)),,_$(subst /,_,$(patsubst %/design.json,%,$(BENCH_DESIGN))))
PROBE_ALIGNER   = $(filter %/fsync_aligner.sv,$(BENCH_SOURCES))
PROBE_COMPARE   = at_cut\[c\] *= cut_here\[c\] & (rd_word_q\[c\] == head\[c\]\[9:0\]);

.PHONY: cut-probe
cut-probe:
	@test -f $(BENCH_DESIGN) || { echo "cut-probe: no design description $(BENCH_DESIGN)"; exit 1; }
	@test -n "$(PROBE_ALIGNER)" || { echo "cut-probe: no fsync_aligner.sv among the bench sources"; exit 1; }
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	@for lane in $(PROBE_LANES); do \
	  mkdir -p $(PROBE_DIR)/lane$$lane; \
	  sed "s/$(PROBE_COMPARE)/at_cut[c] = cut_here[c] \& ((c == $$lane) ? 1'b1 : (rd_word_q[c] == head[c][9:0]));/" \
	    $(PROBE_ALIGNER) > $(PROBE_DIR)/lane$$lane/fsync_aligner.sv; \
	  if [ $$(grep -c "(c == $$lane) ? 1'b1" $(PROBE_DIR)/lane$$lane/fsync_aligner.sv) != 1 ]; then \
	    echo "cut-probe: the compare of at_cut is not found once in $(PROBE_ALIGNER)"; exit 1; fi; \
	done
	@for run in base $(addprefix lane,$(PROBE_LANES)); do echo $$run; done \
	  | xargs -P 4 -n 1 sh -c 'if [ $$0 = base ]; then aligner=$(PROBE_ALIGNER); else aligner=$(PROBE_DIR)/$$0/fsync_aligner.sv; fi; \
	      poppy sim --threads 1 -nospecify +define+FUNCTIONAL --top $(BENCH_TOP) --timescale 1ns/1ps \
	        $(filter-out $(PROBE_ALIGNER),$(BENCH_SOURCES)) $$aligner $(CELL_MODELS) $(SRAM_MODELS) \
	        +test=$(PROBE_TEST) +period_ns=$(BENCH_PERIOD) --seed $(CHECKS_SEED) > $(PROBE_DIR)/$$0.log 2>&1; \
	      if grep -q "BENCH PASS" $(PROBE_DIR)/$$0.log; then result=passes; \
	      elif grep -q "BENCH FAIL" $(PROBE_DIR)/$$0.log; then result="fails from $$(grep -m1 "BENCH FAIL" $(PROBE_DIR)/$$0.log | grep -o "cycle [0-9]*)" | tr -d ")")"; \
	      else result="ends without a result"; fi; \
	      if [ $$0 = base ] && [ "$$result" = passes ]; then verdict=ok; \
	      elif [ $$0 != base ] && [ "$${result%% *}" = fails ]; then verdict=ok; else verdict=FAULT; fi; \
	      echo "$$verdict $$0: bench $$result"' \
	  | sort -k2 | tee $(PROBE_DIR)/summary.txt
	@test $$(grep -c '' $(PROBE_DIR)/summary.txt) = $(words base $(PROBE_LANES)) || { echo "cut-probe: FAIL, a run gave no line"; exit 1; }
	@! grep -q FAULT $(PROBE_DIR)/summary.txt || { echo "cut-probe: FAIL"; exit 1; }
	@echo "cut-probe: PASS, the bench passes on the RTL and fails with at_cut forced on each of lanes $(PROBE_LANES)"

# ------------------------------------------------------------------------------
# Drain probe scenarios
# ------------------------------------------------------------------------------
# The bench's drain_gaps test (with backpressure) on scenarios that the
# bench's own list does not hold (tests/cases/probes), each compared with
# the expected beats that the level's model writes for it. The bench copy
# comes from scripts/drain_probe.py. PASS only on the bench's PASS line.
PROBE_CASES    ?=
DRAIN_PROBE_DIR ?= $(CHECKS_DIR)/drain_probe$(if $(filter design.json,$(BENCH_DESIGN)),,_$(subst /,_,$(patsubst %/design.json,%,$(BENCH_DESIGN))))

.PHONY: drain-probe
drain-probe:
	@test -n "$(PROBE_CASES)" || { echo "drain-probe: no PROBE_CASES"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/drain_probe.py --design $(BENCH_DESIGN) --cases $(PROBE_CASES) --out $(DRAIN_PROBE_DIR)/src \
	  > $(DRAIN_PROBE_DIR).files || { echo "drain-probe: FAIL, no bench copy"; exit 1; }
	@poppy sim --threads 1 -nospecify +define+FUNCTIONAL --top $(BENCH_TOP) --timescale 1ns/1ps \
	  $$(cat $(DRAIN_PROBE_DIR).files) $(CELL_MODELS) $(SRAM_MODELS) \
	  +test=$(PROBE_TEST) +period_ns=$(BENCH_PERIOD) --seed $(CHECKS_SEED) > $(DRAIN_PROBE_DIR)/bench.log 2>&1 || true
	@grep -E "FIGURE|model case|BENCH PASS" $(DRAIN_PROBE_DIR)/bench.log | grep -v "^backpressure" || true
	@grep "BENCH FAIL" $(DRAIN_PROBE_DIR)/bench.log | head -n 5 || true
	@grep -q "BENCH PASS" $(DRAIN_PROBE_DIR)/bench.log && echo "drain-probe: PASS $(notdir $(PROBE_CASES))" \
	  || { echo "drain-probe: FAIL $(notdir $(PROBE_CASES)), see $(DRAIN_PROBE_DIR)/bench.log"; exit 1; }

# ------------------------------------------------------------------------------
# Reload-split probe
# ------------------------------------------------------------------------------
# The bench's reset_reload test on copies of the level's register file in
# which one input of the configuration handshake reaches its synchronizer
# RELOAD_PROBE_DELAY ns late, reload_request in one copy and cfg_ack in the
# other. A pclk edge between the two arrivals then samples them apart, as
# cell and wire delays can, which a simulation without delays never does.
# The unaltered RTL and every copy must end BENCH PASS. A copy in which the
# edit is not made exactly once fails the probe, and so does a run that ends
# with neither line.
RELOAD_PROBE_DELAY   ?= 0.3
RELOAD_PROBE_SIGNALS ?= reload_request cfg_ack
RELOAD_PROBE_TEST    ?= reset_reload
RELOAD_PROBE_DIR     ?= $(CHECKS_DIR)/reload_probe$(if $(filter design.json,$(BENCH_DESIGN)),,_$(subst /,_,$(patsubst %/design.json,%,$(BENCH_DESIGN))))
RELOAD_PROBE_REGS     = $(filter %/fsync_regs.sv,$(BENCH_SOURCES))

.PHONY: reload-probe
reload-probe:
	@test -f $(BENCH_DESIGN) || { echo "reload-probe: no design description $(BENCH_DESIGN)"; exit 1; }
	@test -n "$(RELOAD_PROBE_REGS)" || { echo "reload-probe: no fsync_regs.sv among the bench sources"; exit 1; }
	@rm -rf $(RELOAD_PROBE_DIR) && mkdir -p $(RELOAD_PROBE_DIR)
	@for signal in $(RELOAD_PROBE_SIGNALS); do \
	  copy=$(RELOAD_PROBE_DIR)/late_$$signal/fsync_regs.sv; \
	  mkdir -p $$(dirname $$copy); \
	  sed -e "/^ *fsync_sync u_sync_$$signal (/,/);/s/\.d\( *\)($$signal)/.d\1($${signal}_late)/" \
	      -e "s/^\( *\)\(fsync_sync u_sync_$$signal (\)/\1wire $${signal}_late;\n\1assign #$(RELOAD_PROBE_DELAY) $${signal}_late = $$signal;\n\n\1\2/" \
	    $(RELOAD_PROBE_REGS) > $$copy; \
	  if [ $$(grep -c "^ *assign #$(RELOAD_PROBE_DELAY) $${signal}_late = $$signal;" $$copy) != 1 ] \
	     || [ $$(grep -c "^ *\.d *($${signal}_late)," $$copy) != 1 ]; then \
	    echo "reload-probe: the synchronizer of $$signal is not found once in $(RELOAD_PROBE_REGS)"; exit 1; fi; \
	done
	@for run in base $(addprefix late_,$(RELOAD_PROBE_SIGNALS)); do echo $$run; done \
	  | xargs -P 4 -n 1 sh -c 'if [ $$0 = base ]; then regs=$(RELOAD_PROBE_REGS); else regs=$(RELOAD_PROBE_DIR)/$$0/fsync_regs.sv; fi; \
	      poppy sim --threads 1 --build-threads 1 -nospecify +define+FUNCTIONAL --top $(BENCH_TOP) --timescale 1ns/1ps \
	        $(filter-out $(RELOAD_PROBE_REGS),$(BENCH_SOURCES)) $$regs $(CELL_MODELS) $(SRAM_MODELS) \
	        +test=$(RELOAD_PROBE_TEST) +period_ns=$(BENCH_PERIOD) --seed $(CHECKS_SEED) > $(RELOAD_PROBE_DIR)/$$0.log 2>&1; \
	      if grep -q "BENCH PASS" $(RELOAD_PROBE_DIR)/$$0.log; then result=passes; verdict=ok; \
	      elif grep -q "BENCH FAIL" $(RELOAD_PROBE_DIR)/$$0.log; then result=fails; verdict=FAULT; \
	      else result="ends without a result"; verdict=FAULT; fi; \
	      echo "$$verdict $$0: bench $$result; $$(grep -m1 "rst_n pairs" $(RELOAD_PROBE_DIR)/$$0.log | sed "s/^[a-z_]*: //; s/ (cycle [0-9]*)$$//")"' \
	  | sort -k2 | tee $(RELOAD_PROBE_DIR)/summary.txt
	@test $$(grep -c '' $(RELOAD_PROBE_DIR)/summary.txt) = $(words base $(RELOAD_PROBE_SIGNALS)) || { echo "reload-probe: FAIL, a run gave no line"; exit 1; }
	@! grep -q FAULT $(RELOAD_PROBE_DIR)/summary.txt || { grep -h "BENCH FAIL" $(RELOAD_PROBE_DIR)/*.log | head -n 12; echo "reload-probe: FAIL"; exit 1; }
	@echo "reload-probe: PASS, the bench passes on the RTL and on each copy with one input $(RELOAD_PROBE_DELAY) ns late: $(RELOAD_PROBE_SIGNALS)"
