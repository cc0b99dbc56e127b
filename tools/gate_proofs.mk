# ------------------------------------------------------------------------------
# gate_proofs.mk  Units of trofa_fsync8 with bank clock gates against release 2.0
# ------------------------------------------------------------------------------
# Each unit that gained bank clock gates is synthesized inside a wrapper that
# holds scan_en low, and eqcheck proves it equal to the same unit of release
# 2.0, which is release 1.1's, with each gate taken as the enable of its
# flops. A later release names its own gated and ungated sources. The netlists of the level are proved against the gated RTL by the
# flow's own equivalence jobs.
GATE_PROOF_DIR       ?= $(FSYNC8_DIR)/gate_proofs
GATE_PROOF_REFERENCE ?= $(ECO_SRC)
GATE_PROOF_GATED     ?= $(FSYNC8_SRC)
GATE_PROOF_UNITS  = fsync_writer fsync_correlator fsync_aligner fsync_shadow fsync_regs
GATE_PROOF_COMMON = rtl/fsync_sync.sv rtl/fsync_icg.sv
GATE_PROOF_LIB    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call GATE_PROOF,UNIT,RELEASE20_SOURCE,GATED_SOURCE,FOLDER): exit status of eqcheck
define GATE_PROOF
	rm -rf $(4) && mkdir -p $(4)/in; \
	parameters=""; case $(1) in fsync_aligner|fsync_shadow|fsync_regs) parameters=NUM_CARRIERS=8;; esac; \
	$(SYNTH_EXE) ref --top $(1) $${parameters:+-G $$parameters} --lib $(GATE_PROOF_LIB) \
	    -o $(4)/in/reference.v $(GATE_PROOF_COMMON) $(2) > $(4)/reference.log 2>&1 \
	  || { tail -20 $(4)/reference.log; exit 2; }; \
	$(PYTHON) scripts/proof_wrapper.py $(3) $(1) -o $(4)/wrapper.sv || exit 2; \
	$(SYNTH_EXE) -e "read_liberty $(GATE_PROOF_LIB)" \
	    "read_rtl -top $(1)_proof $${parameters:+-parameter $$parameters} $(GATE_PROOF_COMMON) $(3) $(4)/wrapper.sv" \
	    "set_register_policy keep" "set_keep_registers" "set_design_rules -same_polarity" \
	    "synthesize -period 8.3333" "write_netlist $(4)/in/gated.v" > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 2; }; \
	sed -e "s|@UNIT@|$(1)|g" -e "s|@LIBS@|$(GATE_PROOF_LIB)|" tools/eqcheck_unit.yaml.in > $(4)/job.yaml; \
	cd $$(realpath $(4)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1
endef

.PHONY: fsync8-gate-proofs fsync8-gate-proofs-selftest

# Every unit must end EQUIVALENT; no answer fails like a difference.
fsync8-gate-proofs: fsync8-sources eco-sources
	@mkdir -p $(GATE_PROOF_DIR)
	@rm -f $(GATE_PROOF_DIR)/summary.txt
	@for unit in $(GATE_PROOF_UNITS); do \
	  status=0; \
	  ( $(call GATE_PROOF,$${unit},$(GATE_PROOF_REFERENCE)/rtl/$${unit}.sv,$(GATE_PROOF_GATED)/rtl/$${unit}.sv,$(GATE_PROOF_DIR)/$${unit}) ) \
	    || status=$$?; \
	  echo "$$unit exit $$status: $$(grep -h -o 'Verdict: [A-Z]*' $(GATE_PROOF_DIR)/$$unit/run.log 2>/dev/null)" \
	    | tee -a $(GATE_PROOF_DIR)/summary.txt; \
	done
	@test $$(grep -c 'exit 0: Verdict: EQUIVALENT' $(GATE_PROOF_DIR)/summary.txt) -eq $(words $(GATE_PROOF_UNITS)) \
	  || { echo "fsync8-gate-proofs: FAIL"; exit 1; }
	@echo "fsync8-gate-proofs: PASS, $(words $(GATE_PROOF_UNITS)) units of $(GATE_PROOF_GATED) equal to $(GATE_PROOF_REFERENCE)"

# A write stage whose frame-number gate opens on a frame start that is not
# taken must be told apart from release 2.0.
fsync8-gate-proofs-selftest: fsync8-sources eco-sources
	@mkdir -p $(GATE_PROOF_DIR)/selftest
	sed -e '/u_icg_wr_fn (/,/);/s/\.enable      (begin_frame)/.enable      (at_start)/' \
	    $(GATE_PROOF_GATED)/rtl/fsync_writer.sv > $(GATE_PROOF_DIR)/selftest/fsync_writer.sv
	@! cmp -s $(GATE_PROOF_DIR)/selftest/fsync_writer.sv $(GATE_PROOF_GATED)/rtl/fsync_writer.sv \
	  || { echo "fsync8-gate-proofs-selftest: the bad write stage was not made"; exit 1; }
	@status=0; \
	( $(call GATE_PROOF,fsync_writer,$(GATE_PROOF_REFERENCE)/rtl/fsync_writer.sv,$(GATE_PROOF_DIR)/selftest/fsync_writer.sv,$(GATE_PROOF_DIR)/selftest/fsync_writer) ) \
	  || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(GATE_PROOF_DIR)/selftest/fsync_writer/run.log; then \
	  echo "fsync8-gate-proofs-selftest: FAIL, exit $$status on a bad gate"; exit 1; fi
	@echo "fsync8-gate-proofs-selftest: PASS, the bad gate was found"
