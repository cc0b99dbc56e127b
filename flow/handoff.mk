# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of the routed block
# ------------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_DESIGN   = trofa_fsync
HANDOFF_THREADS ?= 4
HANDOFF_ODB      = $(FLOW_RESULTS)/6_final.odb
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).spef)
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).lib)
HANDOFF_COPIES   = $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v \
                   $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func.sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift.sdc
HANDOFF_FILES    = $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
                   $(HANDOFF_DIR)/insertion_delay.txt

# Maximum, nominal and minimum RC, in the order of HANDOFF_CORNERS
HANDOFF_RC_FACTORS = slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

# Liberty of each corner. The SRAM's fast view is characterized at -55 C.
SRAM_LIB_PREFIX = $(SRAM_REF_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
CORNER_LIBS_slow_1p08V_125C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_PREFIX)_slow_1p08V_125C.lib
CORNER_LIBS_typ_1p20V_25C   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $(SRAM_LIB_PREFIX)_typ_1p20V_25C.lib
CORNER_LIBS_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_PREFIX)_fast_1p32V_m55C.lib

.PHONY: handoff parasitics

# The views are taken from the final database as it stands, so a missing
# layout fails here and never starts a new one.
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

parasitics: $(HANDOFF_SPEFS)

$(HANDOFF_DIR)/work:
	mkdir -p $@

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(HANDOFF_ODB) | $(HANDOFF_DIR)/work
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v: $(HANDOFF_ODB) | $(HANDOFF_DIR)/work
	cp $(FLOW_RESULTS)/6_final.v $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.sdc: constraints/%.sdc | $(HANDOFF_DIR)/work
	cp $< $@

# ------------------------------------------------------------------------------
# Parasitics, abstract and timing views
# ------------------------------------------------------------------------------

$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) flow/handoff.tcl | $(HANDOFF_DIR)/work
	HANDOFF_STEP=parasitics HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_RC_FACTORS="$(HANDOFF_RC_FACTORS)" \
	    $(call RUN_PNR_SCRIPT,flow/handoff.tcl,$(HANDOFF_ODB),$(HANDOFF_DIR)/work/parasitics.log)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef: $(HANDOFF_ODB) flow/handoff.tcl | $(HANDOFF_DIR)/work
	HANDOFF_STEP=abstract HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    $(call RUN_PNR_SCRIPT,flow/handoff.tcl,$(HANDOFF_ODB),$(HANDOFF_DIR)/work/abstract.log)

# A driving cell in the SDC would be counted into every arc of the view.
$(HANDOFF_DIR)/work/func_model.sdc: constraints/func.sdc | $(HANDOFF_DIR)/work
	sed '/^\s*set_driving_cell\b/d' $< > $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.spef \
        $(HANDOFF_DIR)/work/func_model.sdc flow/handoff.tcl
	HANDOFF_STEP=timing HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$* HANDOFF_LIBS="$(CORNER_LIBS_$*)" \
	HANDOFF_SDC=$(HANDOFF_DIR)/work/func_model.sdc \
	    $(call RUN_PNR_SCRIPT,flow/handoff.tcl,$(HANDOFF_ODB),$(HANDOFF_DIR)/work/timing_$*.log)

# ------------------------------------------------------------------------------
# Insertion delay for the chip's clock balancing
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/insertion_delay.txt: scripts/insertion_table.py $(CLOCK_REPORTS) | $(HANDOFF_DIR)/work
	$(PYTHON) scripts/insertion_table.py --reports $(CHECKS_DIR) --output $@
