# ------------------------------------------------------------------------------
# checks.mk  Function checks of the eight-carrier level
# ------------------------------------------------------------------------------

.PHONY: fsync8-bench-random

# RTL and bench of trofa_fsync8 from random start states
fsync8-bench-random: fsync8-sources
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FSYNC8_DESIGN) bench-random

# ------------------------------------------------------------------------------
# Proofs of surviving mutants
# ------------------------------------------------------------------------------
# Each proof compares the design with one mutant that the bench cannot reach
# at the ports. Every task listed must end as its file expects, or the
# target fails and the mutant stays open. A task without a result, such as
# one stopped by its file's time limit or by FSYNC8_PROOF_WALL, fails too.
# The macro's behavioural model is copied without its time stamps and cell
# markers, which the proof front end cannot read.
FSYNC8_PROOF_DIR   = $(FSYNC8_DIR)/proofs
FSYNC8_PROOFS      = cfg_req_reset b_men lane_properties next_start
FSYNC8_PROOF_TASKS = cfg_req_reset_proof cfg_req_reset_short_reset \
                     b_men_func b_men_reads b_men_shift \
                     lane_properties_timeout_hit lane_properties_short_frames \
                     next_start_proof next_start_stale_cover next_start_free_lock next_start_seen_kept
FSYNC8_PROOF_WALL  = 3600
SRAM_MODEL_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: fsync8-mutant-proofs

fsync8-mutant-proofs: fsync8-sources
	@mkdir -p $(FSYNC8_PROOF_DIR)
	sed -e '/celldefine/d' $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v > $(FSYNC8_PROOF_DIR)/macro.v
	sed -e '/celldefine/d' -e '/time_[ab]/d' $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    > $(FSYNC8_PROOF_DIR)/core.v
	@rm -f $(FSYNC8_PROOF_DIR)/summary.txt
	@for proof in $(FSYNC8_PROOFS); do \
	  timeout $(FSYNC8_PROOF_WALL) sby -f -j 4 --prefix $(FSYNC8_PROOF_DIR)/$$proof fsync8/proofs/$$proof.sby \
	    > $(FSYNC8_PROOF_DIR)/$$proof.log 2>&1 || true; \
	  { grep -h 'DONE' $(FSYNC8_PROOF_DIR)/$$proof.log || true; } | sed 's/^SBY *[0-9:]* //' | sort -u \
	    | tee -a $(FSYNC8_PROOF_DIR)/summary.txt; \
	done
	@for task in $(FSYNC8_PROOF_TASKS); do \
	  grep -q "/$$task\] DONE (.*, rc=0)" $(FSYNC8_PROOF_DIR)/summary.txt \
	    || { echo "fsync8-mutant-proofs: $$task did not end as expected, its mutant stays open"; exit 1; }; \
	done
	@! grep -v 'rc=0)' $(FSYNC8_PROOF_DIR)/summary.txt > /dev/null \
	  || { echo "fsync8-mutant-proofs: a proof ended otherwise than expected, its mutant stays open"; exit 1; }
	@echo "fsync8-mutant-proofs: every proof ended as expected"

# ------------------------------------------------------------------------------
# Workload power by group and register bank
# ------------------------------------------------------------------------------
# Power and activity come from a sign-off folder of the level, and the clock
# arrival of every register at the slow corner in mode func from its final
# layout. A sign-off folder of another run can be named on the command line.
FSYNC8_POWER_SIGNOFF ?= build/signoff/trofa_fsync8
FSYNC8_POWER_DIR      = $(FSYNC8_DIR)/power
FSYNC8_POWER_ARRIVAL  = $(FSYNC8_POWER_DIR)/arrival_func_slow.tsv

.PHONY: fsync8-power-groups fsync8-power-groups-selftest

fsync8-power-groups:
	@mkdir -p $(FSYNC8_POWER_DIR)
	@rm -f $(FSYNC8_POWER_ARRIVAL)
	ARRIVAL_LAYOUT=$(FSYNC8_POWER_SIGNOFF)/layout/final.odb ARRIVAL_SDC=constraints/func.sdc \
	ARRIVAL_SPEF=$(FSYNC8_POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef ARRIVAL_CORNER=slow \
	ARRIVAL_OUT=$(FSYNC8_POWER_ARRIVAL) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/bank_arrival.tcl > $(FSYNC8_POWER_DIR)/arrival.log 2>&1 \
	  || { tail -n 20 $(FSYNC8_POWER_DIR)/arrival.log; exit 1; }
	@test -s $(FSYNC8_POWER_ARRIVAL) || { tail -n 20 $(FSYNC8_POWER_DIR)/arrival.log; exit 1; }
	$(PYTHON) scripts/power_groups.py $(FSYNC8_POWER_SIGNOFF) --out $(FSYNC8_POWER_DIR) \
	  --arrival $(FSYNC8_POWER_ARRIVAL)

# Broken copies of the sign-off folder's power, activity and netlist must fail.
fsync8-power-groups-selftest:
	@mkdir -p $(FSYNC8_POWER_DIR)
	$(PYTHON) scripts/power_groups.py $(FSYNC8_POWER_SIGNOFF) --out $(FSYNC8_POWER_DIR) --selftest

# ------------------------------------------------------------------------------
# Lock count mutants
# ------------------------------------------------------------------------------
# k-induction over one lane with invariants that bound the locks the write
# stage has not taken, and miters of the lane against mutants 4 and 24 that
# take those invariants as given. Every task must end as lock_pending.sby
# expects (short_frames and miter_stuck fail), and a task without a result
# fails the target.
LOCK_PENDING_TASKS = proof short_frames miter_24 miter_4 miter_stuck
LOCK_PENDING_DIR   = $(FSYNC8_PROOF_DIR)/lock_pending

.PHONY: fsync8-lock-count-proof

fsync8-lock-count-proof: fsync8-sources
	@mkdir -p $(FSYNC8_PROOF_DIR)
	@rm -f $(LOCK_PENDING_DIR).summary
	sby -f -j 4 --prefix $(LOCK_PENDING_DIR) fsync8/proofs/lock_pending.sby $(LOCK_PENDING_TASKS) \
	    > $(LOCK_PENDING_DIR).log 2>&1 || true
	@{ grep -h 'DONE' $(LOCK_PENDING_DIR).log || true; } | sed 's/^SBY *[0-9:]* //' | sort -u | tee $(LOCK_PENDING_DIR).summary
	@for task in $(LOCK_PENDING_TASKS); do \
	  grep -q "_$$task\] DONE (.*, rc=0)" $(LOCK_PENDING_DIR).summary \
	    || { echo "fsync8-lock-count-proof: $$task did not end as expected, mutants 4 and 24 stay open"; exit 1; }; \
	done
	@echo "fsync8-lock-count-proof: every task ended as expected"
