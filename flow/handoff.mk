# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of the routed block
# ------------------------------------------------------------------------------

# The level is trofa_fsync unless make's command line names another one, its
# folders and the target that builds its views (fsync8/handoff.mk).
HANDOFF_DESIGN    ?= trofa_fsync
HANDOFF_TARGET    ?= handoff
HANDOFF_DIR       ?= build/handoff
HANDOFF_COMMITTED ?= handoff
HANDOFF_THREADS   ?= 4
HANDOFF_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES     = func shift

# The views of release 1.5 come from its all-layer ECO layout. Another
# routed layout, such as release 1.2's (build/eco12/results, 6_final), is
# taken by naming its folder and file stem.
HANDOFF_LAYOUT_DIR ?= build/eco15/results
HANDOFF_STEM       ?= eco_final
HANDOFF_ODB        ?= $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STEM).odb
HANDOFF_DEF        ?= $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STEM).def
HANDOFF_GDS        ?= $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STEM).gds
HANDOFF_NETLIST    ?= $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_STEM).v

# Clock reports of the same layout, for the insertion table
HANDOFF_CLOCK_DIR  ?= build/eco15/checks

# Release 1.2's views and own checks keep its metal-only layout, and those
# of releases 1.3 and 1.4 their all-layer ECO layouts. Their views are built
# in folders of their own, so that they replace neither release 1.5's nor
# the committed ones.
ECO12_HANDOFF_TARGETS = eco12-handoff eco12-checks eco12-check-spares eco12-bench-random

$(ECO12_HANDOFF_TARGETS): export HANDOFF_LAYOUT_DIR = build/eco12/results
$(ECO12_HANDOFF_TARGETS): export HANDOFF_STEM       = 6_final
$(ECO12_HANDOFF_TARGETS): export HANDOFF_CLOCK_DIR  = build/eco12/checks
$(ECO12_HANDOFF_TARGETS): export HANDOFF_DIR        = build/eco12/handoff
$(ECO12_HANDOFF_TARGETS): export HANDOFF_COMMITTED  = build/eco12/handoff/views
$(ECO12_HANDOFF_TARGETS): export HANDOFF_TARGET     = eco12-handoff

.PHONY: eco12-handoff
eco12-handoff:
	$(MAKE) --no-print-directory handoff check-handoff-cells

ECO13_HANDOFF_TARGETS = eco13-handoff eco13-checks eco13-check-spares eco13-bench-random

$(ECO13_HANDOFF_TARGETS): export HANDOFF_LAYOUT_DIR = build/eco13/results
$(ECO13_HANDOFF_TARGETS): export HANDOFF_STEM       = eco_final
$(ECO13_HANDOFF_TARGETS): export HANDOFF_CLOCK_DIR  = build/eco13/checks
$(ECO13_HANDOFF_TARGETS): export HANDOFF_DIR        = build/eco13/handoff
$(ECO13_HANDOFF_TARGETS): export HANDOFF_COMMITTED  = build/eco13/handoff/views
$(ECO13_HANDOFF_TARGETS): export HANDOFF_TARGET     = eco13-handoff

.PHONY: eco13-handoff
eco13-handoff:
	$(MAKE) --no-print-directory handoff check-handoff-cells

ECO14_HANDOFF_TARGETS = eco14-handoff eco14-checks eco14-check-spares eco14-bench-random

$(ECO14_HANDOFF_TARGETS): export HANDOFF_LAYOUT_DIR = build/eco14/results
$(ECO14_HANDOFF_TARGETS): export HANDOFF_STEM       = eco_final
$(ECO14_HANDOFF_TARGETS): export HANDOFF_CLOCK_DIR  = build/eco14/checks
$(ECO14_HANDOFF_TARGETS): export HANDOFF_DIR        = build/eco14/handoff
$(ECO14_HANDOFF_TARGETS): export HANDOFF_COMMITTED  = build/eco14/handoff/views
$(ECO14_HANDOFF_TARGETS): export HANDOFF_TARGET     = eco14-handoff

.PHONY: eco14-handoff
eco14-handoff:
	$(MAKE) --no-print-directory handoff check-handoff-cells

HANDOFF_SPEFS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).spef)
HANDOFF_LIBS      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                      $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(mode)_$(corner).lib))
HANDOFF_SDCS      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                      $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_NETLISTS  = $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_power.v
HANDOFF_TABLE     = $(HANDOFF_DIR)/insertion_delay.txt

# Views small enough to commit, and those kept only as build results
HANDOFF_VIEWS     = $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_TABLE)
HANDOFF_RESULTS   = $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS)

# Maximum, nominal and minimum RC, in the order of HANDOFF_CORNERS
HANDOFF_RC_FACTORS = slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

# Liberty of each corner. The SRAM's fast view is characterized at -55 C.
SRAM_LIB_PREFIX = $(SRAM_REF_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
CORNER_LIBS_slow_1p08V_125C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_PREFIX)_slow_1p08V_125C.lib
CORNER_LIBS_typ_1p20V_25C   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $(SRAM_LIB_PREFIX)_typ_1p20V_25C.lib
CORNER_LIBS_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_PREFIX)_fast_1p32V_m55C.lib

.PHONY: handoff parasitics handoff-views handoff-checksums check-models check-models-selftest \
        check-handoff-cells check-handoff-cells-selftest

handoff: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)
	@ls -l $^

parasitics: $(HANDOFF_SPEFS)

$(HANDOFF_DIR)/work:
	mkdir -p $@

# The views follow the final layout by the content of its files, which are
# never prerequisites themselves. The flow has rules for some of them, and a
# hand-off run must not start a layout run through those.
HANDOFF_LAYOUT = $(HANDOFF_DIR)/work/layout.sha256

$(HANDOFF_LAYOUT): FORCE | $(HANDOFF_DIR)/work
	@for file in $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST); do \
	  test -f $$file || { echo "handoff: no final layout file $$file"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call HANDOFF_STEP,STEP,LOG,VARIABLES)
HANDOFF_LEVEL = HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_TARGET=$(HANDOFF_TARGET) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_STEP = HANDOFF_STEP=$(1) $(HANDOFF_LEVEL) $(3) \
    $(call RUN_PNR_SCRIPT,flow/handoff.tcl,$(HANDOFF_ODB),$(HANDOFF_DIR)/work/$(2).log)

# ------------------------------------------------------------------------------
# Layout and netlists
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(HANDOFF_LAYOUT)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v: $(HANDOFF_LAYOUT)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_power.v: $(HANDOFF_LAYOUT) flow/handoff.tcl
	$(call HANDOFF_STEP,netlists,netlists)

# ------------------------------------------------------------------------------
# Parasitics, abstract and timing views
# ------------------------------------------------------------------------------

# Parasitics are extracted from the DEF in OpenROAD (see flow/handoff.tcl).
$(HANDOFF_SPEFS) &: $(HANDOFF_LAYOUT) flow/handoff.tcl
	HANDOFF_STEP=parasitics $(HANDOFF_LEVEL) HANDOFF_DEF=$(HANDOFF_DEF) \
	HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	HANDOFF_RC_FACTORS="$(HANDOFF_RC_FACTORS)" openroad -no_init -no_splash -exit flow/handoff.tcl \
	  > $(HANDOFF_DIR)/work/parasitics.log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/parasitics.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef: $(HANDOFF_LAYOUT) flow/handoff.tcl
	$(call HANDOFF_STEP,abstract,abstract)

# A driving cell in the SDC would be counted into every arc of the view.
$(HANDOFF_DIR)/work/%_model.sdc: constraints/%.sdc | $(HANDOFF_DIR)/work
	sed '/^\s*set_driving_cell\b/d' $< > $@

# One session for each mode and corner, with that corner's libraries alone
# $(call HANDOFF_TIMING_STEP,MODE,CORNER)
HANDOFF_TIMING_STEP = $(call HANDOFF_STEP,timing,timing_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_LIBS="$(CORNER_LIBS_$(2))" HANDOFF_SDC=$(HANDOFF_DIR)/work/$(1)_model.sdc)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func_%.lib: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.spef \
        $(HANDOFF_DIR)/work/func_model.sdc flow/handoff.tcl
	$(call HANDOFF_TIMING_STEP,func,$*)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift_%.lib: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.spef \
        $(HANDOFF_DIR)/work/shift_model.sdc flow/handoff.tcl
	$(call HANDOFF_TIMING_STEP,shift,$*)

# ------------------------------------------------------------------------------
# Constraints with the port delays as numbers
# ------------------------------------------------------------------------------

# The static timer resolves the delays, as the sign-off command times them
# (see flow/handoff.tcl).
# $(call HANDOFF_SDC_STEP,MODE,CORNER)
HANDOFF_SDC_STEP = HANDOFF_STEP=constraints $(HANDOFF_LEVEL) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_LIBS="$(CORNER_LIBS_$(2))" HANDOFF_SOURCE_SDC=constraints/$(1).sdc \
    sta -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF_DIR)/work/constraints_$(1)_$(2).log 2>&1 \
    || { tail -20 $(HANDOFF_DIR)/work/constraints_$(1)_$(2).log; exit 1; }

HANDOFF_SDC_INPUTS = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.spef $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v flow/handoff.tcl

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func_%.sdc: $(HANDOFF_SDC_INPUTS) constraints/func.sdc
	$(call HANDOFF_SDC_STEP,func,$*)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift_%.sdc: $(HANDOFF_SDC_INPUTS) constraints/shift.sdc
	$(call HANDOFF_SDC_STEP,shift,$*)

# ------------------------------------------------------------------------------
# Insertion delay for the chip's clock balancing
# ------------------------------------------------------------------------------

# The clock reports are those of the layout's own checks, made with the
# parasitics above.
HANDOFF_CLOCK_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,\
                          $(HANDOFF_CLOCK_DIR)/clock_report_$(mode)_$(corner).txt))
HANDOFF_CLOCK_SETTINGS = CHECKS_DIR=$(HANDOFF_CLOCK_DIR) CLOCK_LAYOUT=$(HANDOFF_DEF) \
    CLOCK_SPEF_slow=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_slow_1p08V_125C.spef \
    CLOCK_SPEF_typ=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_typ_1p20V_25C.spef \
    CLOCK_SPEF_fast=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_fast_1p32V_m40C.spef

$(HANDOFF_TABLE): scripts/insertion_table.py $(HANDOFF_SPEFS) | $(HANDOFF_DIR)/work
	$(MAKE) --no-print-directory $(HANDOFF_CLOCK_SETTINGS) $(HANDOFF_CLOCK_REPORTS)
	$(PYTHON) scripts/insertion_table.py --reports $(HANDOFF_CLOCK_DIR) --output $@ \
	  --design $(HANDOFF_DESIGN) --target $(HANDOFF_TARGET)

# ------------------------------------------------------------------------------
# Committed views and release checksums
# ------------------------------------------------------------------------------

# The small views are committed in handoff/, and the sign-off command compares
# them with a new build. The GDS, netlists and SPEF stay build results, and
# their checksums go into the release record.
handoff-views: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $^ $(HANDOFF_COMMITTED)/

handoff-checksums: $(HANDOFF_RESULTS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > $(HANDOFF_DESIGN).sha256
	@cat $(HANDOFF_DIR)/$(HANDOFF_DESIGN).sha256

# Every view names the level as its top cell.
HANDOFF_CELLS = $(KLAYOUT_PYTHON) scripts/handoff_cells.py --design $(HANDOFF_DESIGN)

check-handoff-cells: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)
	$(HANDOFF_CELLS) --dir $(HANDOFF_DIR)

# A copy of the views whose LEF names another macro must fail.
HANDOFF_CELLS_SELFTEST = $(HANDOFF_DIR)/work/cells_selftest

check-handoff-cells-selftest: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)
	@rm -rf $(HANDOFF_CELLS_SELFTEST) && mkdir -p $(HANDOFF_CELLS_SELFTEST)
	@for view in $(filter-out %.lef,$^); do ln -s $(abspath $$view) $(HANDOFF_CELLS_SELFTEST)/; done
	@sed 's/^MACRO $(HANDOFF_DESIGN)$$/MACRO $(HANDOFF_DESIGN)_other/' $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef \
	  > $(HANDOFF_CELLS_SELFTEST)/$(HANDOFF_DESIGN).lef
	@if $(HANDOFF_CELLS) --dir $(HANDOFF_CELLS_SELFTEST) > $(HANDOFF_CELLS_SELFTEST)/report.txt; then \
	  echo "handoff_cells passed a LEF of another macro"; exit 1; fi
	@grep -q "^FAULT $(HANDOFF_DESIGN).lef names $(HANDOFF_DESIGN)_other$$" $(HANDOFF_CELLS_SELFTEST)/report.txt \
	  || { cat $(HANDOFF_CELLS_SELFTEST)/report.txt; exit 1; }
	@echo "handoff_cells self-test passed"

# ------------------------------------------------------------------------------
# Timing models against the block's own timing
# ------------------------------------------------------------------------------

# The block is timed flat in each mode with its own SDC, as the sign-off
# command times it, and again with the hand-off SDC, which must give the same
# port slacks. Each mode's model is timed in a netlist of one instance with
# that mode's hand-off SDC and must agree with the flat block within the
# tolerance of scripts/compare_models.py.
MODEL_CORNERS   ?= slow_1p08V_125C fast_1p32V_m40C
MODEL_CHECK_DIR ?= $(HANDOFF_CLOCK_DIR)/models
MODEL_TIMING     = PORT_DESIGN=$(HANDOFF_DESIGN) sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/port_timing.tcl

# $(call BLOCK_SESSION,CORNER,SDC,OUTPUT)
BLOCK_SESSION = PORT_VIEW=block PORT_LIBS="$(CORNER_LIBS_$(1))" PORT_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v \
    PORT_SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1).spef PORT_SDC=$(2) PORT_OUT=$(3) \
    $(MODEL_TIMING) > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }

# $(call MODEL_SESSION,MODE,CORNER,LIBERTY,OUTPUT)
MODEL_SESSION = PORT_VIEW=model PORT_LIBS="$(firstword $(CORNER_LIBS_$(2))) $(3)" \
    PORT_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v PORT_SDC=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(1)_$(2).sdc \
    PORT_OUT=$(4) $(MODEL_TIMING) > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }

MODEL_BLOCK_INPUTS = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.spef $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v scripts/port_timing.tcl

$(MODEL_CHECK_DIR)/block_func_%.tsv: $(MODEL_BLOCK_INPUTS) constraints/func.sdc
	@mkdir -p $(MODEL_CHECK_DIR)
	$(call BLOCK_SESSION,$*,constraints/func.sdc,$@)

$(MODEL_CHECK_DIR)/block_shift_%.tsv: $(MODEL_BLOCK_INPUTS) constraints/shift.sdc
	@mkdir -p $(MODEL_CHECK_DIR)
	$(call BLOCK_SESSION,$*,constraints/shift.sdc,$@)

$(MODEL_CHECK_DIR)/handoff_func_%.tsv: $(MODEL_BLOCK_INPUTS) $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func_%.sdc
	@mkdir -p $(MODEL_CHECK_DIR)
	$(call BLOCK_SESSION,$*,$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func_$*.sdc,$@)

$(MODEL_CHECK_DIR)/handoff_shift_%.tsv: $(MODEL_BLOCK_INPUTS) $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift_%.sdc
	@mkdir -p $(MODEL_CHECK_DIR)
	$(call BLOCK_SESSION,$*,$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift_$*.sdc,$@)

MODEL_VIEW_INPUTS = $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v scripts/port_timing.tcl

$(MODEL_CHECK_DIR)/model_func_%.tsv: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func_%.lib \
        $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func_%.sdc $(MODEL_VIEW_INPUTS)
	@mkdir -p $(MODEL_CHECK_DIR)
	$(call MODEL_SESSION,func,$*,$<,$@)

$(MODEL_CHECK_DIR)/model_shift_%.tsv: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift_%.lib \
        $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift_%.sdc $(MODEL_VIEW_INPUTS)
	@mkdir -p $(MODEL_CHECK_DIR)
	$(call MODEL_SESSION,shift,$*,$<,$@)

MODEL_TABLES = $(foreach corner,$(MODEL_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
                 $(MODEL_CHECK_DIR)/model_$(mode)_$(corner).tsv $(MODEL_CHECK_DIR)/block_$(mode)_$(corner).tsv \
                 $(MODEL_CHECK_DIR)/handoff_$(mode)_$(corner).tsv))

check-models: $(MODEL_TABLES)
	$(PYTHON) scripts/compare_models.py --design $(HANDOFF_DESIGN) --dir $(MODEL_CHECK_DIR) \
	  --corners $(MODEL_CORNERS) --modes $(HANDOFF_MODES) --models $(HANDOFF_DIR) \
	  --output $(MODEL_CHECK_DIR)/compare_models.txt

# A copy of each mode's slow model with one clock-to-output arc 50 ps late
# must fail the comparison of that mode.
MODEL_SELFTEST = $(MODEL_CHECK_DIR)/selftest
MODEL_SLOW     = slow_1p08V_125C
MODEL_ALTERED  = $(MODEL_SELFTEST)/$(HANDOFF_DESIGN)

check-models-selftest: $(foreach mode,$(HANDOFF_MODES),$(MODEL_CHECK_DIR)/block_$(mode)_$(MODEL_SLOW).tsv \
        $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(mode)_$(MODEL_SLOW).lib $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(mode)_$(MODEL_SLOW).sdc)
	@rm -rf $(MODEL_SELFTEST) && mkdir -p $(MODEL_SELFTEST)
	@for mode in $(HANDOFF_MODES); do \
	  $(PYTHON) tests/cases/altered_model.py $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$${mode}_$(MODEL_SLOW).lib \
	    $(MODEL_ALTERED)_$${mode}_$(MODEL_SLOW).lib --pin m_axis_tvalid --add 0.05 || exit 1; \
	  cp $(MODEL_CHECK_DIR)/block_$${mode}_$(MODEL_SLOW).tsv $(MODEL_SELFTEST)/; \
	done
	$(call MODEL_SESSION,func,$(MODEL_SLOW),$(MODEL_ALTERED)_func_$(MODEL_SLOW).lib,$(MODEL_SELFTEST)/model_func_$(MODEL_SLOW).tsv)
	$(call MODEL_SESSION,shift,$(MODEL_SLOW),$(MODEL_ALTERED)_shift_$(MODEL_SLOW).lib,$(MODEL_SELFTEST)/model_shift_$(MODEL_SLOW).tsv)
	@if $(PYTHON) scripts/compare_models.py --design $(HANDOFF_DESIGN) --dir $(MODEL_SELFTEST) \
	      --corners $(MODEL_SLOW) --modes \
	      --model-modes $(HANDOFF_MODES) --models $(MODEL_SELFTEST) \
	      --output $(MODEL_SELFTEST)/compare_models.txt > /dev/null; then \
	  echo "compare_models passed models with a late m_axis_tvalid"; exit 1; fi
	@for mode in $(HANDOFF_MODES); do \
	  grep -q "^$$mode *stream .* m_axis_tvalid .*FAIL$$" $(MODEL_SELFTEST)/compare_models.txt \
	    || { cat $(MODEL_SELFTEST)/compare_models.txt; echo "no failure of mode $$mode"; exit 1; }; \
	done
	@echo "compare_models self-test passed"
