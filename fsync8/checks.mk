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
# at the ports. A task ends as its file expects, or the target fails and the
# mutant stays open. The macro's behavioural model is copied without its
# time stamps and cell markers, which the proof front end cannot read.
FSYNC8_PROOF_DIR = $(FSYNC8_DIR)/proofs
FSYNC8_PROOFS    = cfg_req_reset b_men lane_properties
SRAM_MODEL_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: fsync8-mutant-proofs

fsync8-mutant-proofs: fsync8-sources
	@mkdir -p $(FSYNC8_PROOF_DIR)
	sed -e '/celldefine/d' $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v > $(FSYNC8_PROOF_DIR)/macro.v
	sed -e '/celldefine/d' -e '/time_[ab]/d' $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    > $(FSYNC8_PROOF_DIR)/core.v
	@rm -f $(FSYNC8_PROOF_DIR)/summary.txt
	@for proof in $(FSYNC8_PROOFS); do \
	  sby -f -j 4 --prefix $(FSYNC8_PROOF_DIR)/$$proof fsync8/proofs/$$proof.sby > $(FSYNC8_PROOF_DIR)/$$proof.log 2>&1 || true; \
	  grep -h 'DONE' $(FSYNC8_PROOF_DIR)/$$proof.log | sed 's/^SBY *[0-9:]* //' | sort -u | tee -a $(FSYNC8_PROOF_DIR)/summary.txt; \
	done
	@! grep -v 'rc=0)' $(FSYNC8_PROOF_DIR)/summary.txt > /dev/null \
	  || { echo "fsync8-mutant-proofs: a proof ended otherwise than expected, its mutant stays open"; exit 1; }
	@echo "fsync8-mutant-proofs: every proof ended as expected"
