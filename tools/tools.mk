# ------------------------------------------------------------------------------
# tools.mk  Tool commands of the flow
# ------------------------------------------------------------------------------

SYNTH_EXE  = gatesyn
PNR_EXE    = /usr/local/bin/laypnr
EQUIV_EXE  = eqcheck
PYTHON    ?= python3

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The equivalence reference leaves out the scan outputs, which the RTL ties
# low and the chains stitched after placement drive.
# $(call SYNTHESIZE,OUT_DIR,CARRIERS,THREADS,RTL_FILES)
SYNTHESIZE = ( PLATFORM_DIR=$(PLATFORM_DIR) SRAM_REF_DIR=$(SRAM_REF_DIR) SYNTH_TOP=$(DESIGN_TOP) \
    $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) \
    && $(SYNTH_EXE) ref --top $(DESIGN_TOP) -G NUM_CARRIERS=$(2) $(addprefix --lib ,$(FLOW_SLOW_LIBS)) \
        --remove-port scan_out -o $(1)/reference.v $(4) )

# Carrier-count trial: each count synthesized as the flow does, with every
# unit kept, and flat for comparison.
TRIAL_DIR = build/trial
TRIAL_RTL = $(sort $(wildcard rtl/*.sv))

.PHONY: carrier-trial
carrier-trial:
	@mkdir -p $(TRIAL_DIR)
	for carriers in 6 7 8; do \
	  SYNTH_FLAT=1 SYNTH_TOP=trofa_fsync PLATFORM_DIR=$(PLATFORM_DIR) SRAM_REF_DIR=$(SRAM_REF_DIR) \
	    $(SYNTH_EXE) tools/synth.tcl $(TRIAL_DIR)/flat_$$carriers $$carriers 4 $(TRIAL_RTL) \
	    > $(TRIAL_DIR)/flat_$$carriers.log 2>&1 || exit 1; \
	  SYNTH_TOP=trofa_fsync PLATFORM_DIR=$(PLATFORM_DIR) SRAM_REF_DIR=$(SRAM_REF_DIR) \
	    $(SYNTH_EXE) tools/synth.tcl $(TRIAL_DIR)/units_$$carriers $$carriers 4 $(TRIAL_RTL) \
	    > $(TRIAL_DIR)/units_$$carriers.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/module_counts.py $(foreach n,6 7 8,$(n)=$(TRIAL_DIR)/flat_$(n)/1_synth.v) \
	    | tee $(TRIAL_DIR)/flat_counts.txt
	$(PYTHON) scripts/module_counts.py $(foreach n,6 7 8,$(n)=$(TRIAL_DIR)/units_$(n)/1_synth.v) \
	    | tee $(TRIAL_DIR)/unit_counts.txt

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The tree builder's skew bound is an option of this layout tool alone; the
# flow's clock-tree hook appends these words to its own options.
export CTS_TOOL_ARGS = -max_skew 0.15

# This layout tool's hold repair also pads ends that meet the margin by a
# little, for coupling and variation (RSZ-9495). The ECO leaves those alone.
export ECO_HOLD_TOOL_ARGS = -hold_missed_only

# $(call RUN_PNR_SCRIPT,SCRIPT,ODB,LOG)
RUN_PNR_SCRIPT = FLOW_ODB=$(2) FLOW_SLOW_LIBS="$(FLOW_SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
    $(PNR_EXE) -exit -no_splash $(1) > $(3) 2>&1 || { grep FAULT $(3) || tail -30 $(3); exit 1; }

# $(call SAVE_DEF,STAGE)
SAVE_DEF = FLOW_ODB=$(FLOW_RESULTS)/$(1).odb FLOW_DEF=$(FLOW_RESULTS)/$(1).def \
    $(PNR_EXE) -exit -no_splash flow/save_def.tcl > $(FLOW_BUILD)/logs/$(1)_def.log 2>&1

# $(call REPORT_TIMING,ODB,REPORT)
REPORT_TIMING = FLOW_ODB=$(1) FLOW_SLOW_LIBS="$(FLOW_SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
    $(PNR_EXE) -exit -no_splash flow/report_timing.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# $(call SAVE_NETLIST,STAGE)
SAVE_NETLIST = FLOW_ODB=$(FLOW_RESULTS)/$(1).odb FLOW_NETLIST=$(FLOW_RESULTS)/$(1).v \
    $(PNR_EXE) -exit -no_splash flow/save_netlist.tcl > $(FLOW_BUILD)/logs/$(1)_netlist.log 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down.
EQUIV_DIR  = $(FLOW_BUILD)/eqcheck

# The netlist's copy loses its scan outputs, as the reference does, and the
# nets that drove them stay as wires.
# $(call EQUIVALENCE,NETLIST)
EQUIVALENCE = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in \
    && cp $(FLOW_BUILD)/synth/reference.v $(FLOW_BUILD)/synth/reference.v.boxes $(1) $(EQUIV_DIR)/in/ \
    && perl -0pi -e 's/,(\s*)scan_out\);/);/; s/^\s*scan_out,\n//m; s/^(\s*)output (\[\d+:\d+\] )?scan_out;/$$1wire $$2scan_out;/m' \
        $(EQUIV_DIR)/in/$(notdir $(1)) \
    && cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages \
    && sed -e 's|@NETLIST@|$(notdir $(1))|' -e "s|@LIBS@|$(EQUIV_LIBS)|" \
        -e 's|@TOP@|$(DESIGN_TOP)|' tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml \
    && cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
    || { tail -30 $$(realpath $(EQUIV_DIR))/run.log; exit 1; }
comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(FLOW_SLOW_LIBS)))

