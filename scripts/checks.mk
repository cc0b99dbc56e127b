# ------------------------------------------------------------------------------
# checks.mk  Layout checks outside the sign-off command
# ------------------------------------------------------------------------------

CHECKS_DIR      := build/checks
LAYOUT_RESULTS  ?= build/flow/results
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
CHECK_PYTHON    ?= python3

# The layout checks read the layout that the hand-off views come from
# (flow/handoff.mk), so that they agree with its parasitics. That file is
# included later, and the rules below name its parasitics, so its level and
# folder get their defaults here.
HANDOFF_DESIGN  ?= trofa_fsync
HANDOFF_DIR     ?= build/handoff
CLOCK_LAYOUT    ?= $(HANDOFF_DEF)
CLOCK_SPEF_slow ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_slow_1p08V_125C.spef
CLOCK_SPEF_fast ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_fast_1p32V_m40C.spef
CLOCK_MODES     ?= func shift
CLOCK_CORNERS   ?= slow fast
CLOCK_SDC_DIR   ?= constraints
FINAL_GDS       ?= $(HANDOFF_GDS)
FLOORPLAN_DEF   ?= $(LAYOUT_RESULTS)/2_floorplan.def
SYNTH_NETLIST   ?= $(LAYOUT_RESULTS)/1_synth.v
SLOW_LIBERTY    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-clock check-tm2 check-tm2-selftest check-utilization check-utilization-selftest layout-checks \
        check-channels check-channels-selftest check-spares check-spares-selftest \
        check-floorplan check-floorplan-selftest divided-clocks

# ------------------------------------------------------------------------------
# Clock insertion, skew and slew
# ------------------------------------------------------------------------------
CLOCK_REPORTS   = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
                    $(CHECKS_DIR)/clock_report_$(mode)_$(corner).txt))

# The script exits 1 on a missed limit, once its report is written, and with
# another code when it can't run. Only the latter stops a report's rule, so
# every mode and corner is reported and check-clock judges them together.
$(CHECKS_DIR)/clock_report_%.txt: scripts/clock_report.tcl $(CLOCK_SPEF_slow) $(CLOCK_SPEF_fast) \
        $(CLOCK_SDC_DIR)/func.sdc $(CLOCK_SDC_DIR)/shift.sdc
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@ $(@:.txt=.tsv)
	@stem=$*; mode=$${stem%_*}; corner=$${stem#*_}; \
	spef=$(CLOCK_SPEF_slow); if [ $$corner = fast ]; then spef=$(CLOCK_SPEF_fast); fi; \
	status=0; \
	CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(CLOCK_LAYOUT) \
	CLOCK_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CLOCK_SPEF=$$spef CLOCK_OUT=$(CHECKS_DIR) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	  > $(CHECKS_DIR)/clock_report_$*.log 2>&1 || status=$$?; \
	if [ $$status -gt 1 ] || [ ! -f $@ ]; then \
	  tail -n 20 $(CHECKS_DIR)/clock_report_$*.log; rm -f $@; exit 1; \
	fi

check-clock: $(CLOCK_REPORTS)
	@status=0; \
	for report in $(CLOCK_REPORTS); do \
	  cat $$report; echo; \
	  grep -q "^CLOCK REPORT PASS" $$report || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# TopMetal2
# ------------------------------------------------------------------------------
check-tm2:
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(FINAL_GDS) --report $(CHECKS_DIR)/tm2_report.txt

# The bad layout holds exactly one TM2.bR pair, and the clean one no TopMetal2.
check-tm2-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	$(KLAYOUT_PYTHON) tests/cases/tm2_layouts.py $(CHECKS_DIR)/selftest
	@if $(KLAYOUT_PYTHON) scripts/check_tm2.py $(CHECKS_DIR)/selftest/tm2_bad.gds \
	      --report $(CHECKS_DIR)/selftest/tm2_bad.txt > /dev/null; then \
	  echo "check_tm2 passed a layout with TopMetal2"; exit 1; fi
	@grep -q "TM2.bR) *1 " $(CHECKS_DIR)/selftest/tm2_bad.txt || { cat $(CHECKS_DIR)/selftest/tm2_bad.txt; exit 1; }
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(CHECKS_DIR)/selftest/tm2_clean.gds \
	  --report $(CHECKS_DIR)/selftest/tm2_clean.txt > /dev/null
	@echo "check_tm2 self-test passed"

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------
# Cells come from the synthesized netlist and the core from the floorplan, so
# the figure is the one the outline was sized by.
check-utilization:
	$(CHECK_PYTHON) scripts/check_utilization.py --def $(FLOORPLAN_DEF) --netlist $(SYNTH_NETLIST) \
	  --liberty $(SLOW_LIBERTY) --report $(CHECKS_DIR)/utilization.txt

check-utilization-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(CHECK_PYTHON) scripts/check_utilization.py --def tests/cases/utilization_low.def \
	      --report $(CHECKS_DIR)/selftest/utilization_low.txt > /dev/null; then \
	  echo "check_utilization passed a floorplan at 38 percent"; exit 1; fi
	@grep -q "with scan flops *38.15 %" $(CHECKS_DIR)/selftest/utilization_low.txt \
	  || { cat $(CHECKS_DIR)/selftest/utilization_low.txt; exit 1; }
	@echo "check_utilization self-test passed"

# ------------------------------------------------------------------------------
# Channel density
# ------------------------------------------------------------------------------
# The lane channels between the paired SRAM rows, clock, hold and tie cells
# included, against the specification's 70% budget.
CHANNEL_DEF    ?= $(HANDOFF_DEF)
CHANNEL_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_REF_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHANNEL_SRAMS  ?= 6
CHANNEL_ROWS   ?= 3
CHANNEL_DENSITY = $(CHECK_PYTHON) scripts/channel_density.py --def $(CHANNEL_DEF) --lef $(CHANNEL_LEFS) \
                  --srams $(CHANNEL_SRAMS) --rows $(CHANNEL_ROWS)

check-channels:
	@mkdir -p $(CHECKS_DIR)
	$(CHANNEL_DENSITY) | tee $(CHECKS_DIR)/channel_density_$(notdir $(basename $(CHANNEL_DEF))).txt

# The layout must fail against a tight limit and against a wrong row count.
check-channels-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(CHANNEL_DENSITY) --limit 30 > $(CHECKS_DIR)/selftest/channel_density_tight.txt; then \
	  echo "channel_density passed channels against a 30 percent limit"; exit 1; fi
	@grep -q "FAIL$$" $(CHECKS_DIR)/selftest/channel_density_tight.txt \
	  || { cat $(CHECKS_DIR)/selftest/channel_density_tight.txt; exit 1; }
	@if $(CHANNEL_DENSITY) --rows $$(( $(CHANNEL_ROWS) + 1 )) > $(CHECKS_DIR)/selftest/channel_density_rows.txt; then \
	  echo "channel_density passed a layout with another number of SRAM rows"; exit 1; fi
	@grep -q "SRAM rows found" $(CHECKS_DIR)/selftest/channel_density_rows.txt \
	  || { cat $(CHECKS_DIR)/selftest/channel_density_rows.txt; exit 1; }
	@echo "channel_density self-test passed"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Clusters, their mix and the greatest distance from a flop to a cluster,
# held to SPARE_LIMIT (um) where that is set
SPARE_DEF   ?= $(HANDOFF_DEF)
SPARE_LIMIT ?=

check-spares:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) scripts/spare_distance.py $(SPARE_DEF) $(if $(SPARE_LIMIT),--limit $(SPARE_LIMIT)) \
	  | tee $(CHECKS_DIR)/spare_distance.txt

# The layout's spare cells under another prefix leave it with none, and a
# limit below its greatest distance must fail.
check-spares-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(CHECK_PYTHON) scripts/spare_distance.py $(SPARE_DEF) --prefix unused_ \
	      > $(CHECKS_DIR)/selftest/spare_none.txt 2>&1; then \
	  echo "spare_distance passed a layout without spare cells"; exit 1; fi
	@grep -q "no spare cells" $(CHECKS_DIR)/selftest/spare_none.txt || { cat $(CHECKS_DIR)/selftest/spare_none.txt; exit 1; }
	@if $(CHECK_PYTHON) scripts/spare_distance.py $(SPARE_DEF) --limit 50 \
	      > $(CHECKS_DIR)/selftest/spare_limit.txt; then \
	  echo "spare_distance passed a 50 um limit"; exit 1; fi
	@grep -q "^SPARE CELLS FAIL" $(CHECKS_DIR)/selftest/spare_limit.txt \
	  || { cat $(CHECKS_DIR)/selftest/spare_limit.txt; exit 1; }
	@echo "spare_distance self-test passed"

# ------------------------------------------------------------------------------
# Floorplan and scan targets of the placed design
# ------------------------------------------------------------------------------
# The check of every landing, on the globally placed design
FLOORPLAN_CONFIG ?= flow/config.mk
PLACED_DEF       ?= $(LAYOUT_RESULTS)/3_3_place_gp.def
CHECK_FLOORPLAN   = $(CHECK_PYTHON) scripts/check_floorplan.py --floorplan-def $(FLOORPLAN_DEF) \
                    --global-placement --lef $(FLOW_LEFS)

check-floorplan:
	$(CHECK_FLOORPLAN) --placed-def $(PLACED_DEF) --config $(FLOORPLAN_CONFIG)

# Each altered copy of the placed design or its settings must fail with its
# own fault.
FLOORPLAN_FAULTS = $(CHECKS_DIR)/selftest/floorplan

check-floorplan-selftest:
	@rm -rf $(FLOORPLAN_FAULTS) && mkdir -p $(FLOORPLAN_FAULTS)
	$(CHECK_PYTHON) tests/cases/floorplan_faults.py --placed-def $(PLACED_DEF) --config $(FLOORPLAN_CONFIG) \
	  --out $(FLOORPLAN_FAULTS)
	@while IFS=$$'\t' read -r name placed config fault; do \
	  if $(CHECK_FLOORPLAN) --placed-def $$placed --config $$config > $(FLOORPLAN_FAULTS)/$$name.txt; then \
	    echo "check_floorplan passed case $$name"; exit 1; fi; \
	  grep -q "^FAULT .*$$fault" $(FLOORPLAN_FAULTS)/$$name.txt \
	    || { cat $(FLOORPLAN_FAULTS)/$$name.txt; echo "case $$name: no fault '$$fault'"; exit 1; }; \
	  echo "case $$name: $$(grep -m1 "^FAULT .*$$fault" $(FLOORPLAN_FAULTS)/$$name.txt)"; \
	done < $(FLOORPLAN_FAULTS)/cases.txt
	@echo "check_floorplan self-test passed"

layout-checks: check-utilization check-clock check-tm2 check-channels

# ------------------------------------------------------------------------------
# Divided clocks: phase after reset and shift, crossing skew per corner
# ------------------------------------------------------------------------------
# Crossing skew is reported at the typical corner too. That report serves
# here alone, and check-clock judges insertion and slew at slow and fast.
CLOCK_SPEF_typ  ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_typ_1p20V_25C.spef
DIVIDED_REPORTS  = $(foreach corner,slow typ fast,$(CHECKS_DIR)/clock_report_func_$(corner).txt)

$(CHECKS_DIR)/clock_report_func_typ.txt: scripts/clock_report.tcl $(CLOCK_SPEF_typ) $(CLOCK_SDC_DIR)/func.sdc
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@ $(@:.txt=.tsv)
	@status=0; \
	CLOCK_MODE=func CLOCK_CORNER=typ CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SDC=$(CLOCK_SDC_DIR)/func.sdc \
	CLOCK_SPEF=$(CLOCK_SPEF_typ) CLOCK_OUT=$(CHECKS_DIR) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report_func_typ.log 2>&1 \
	  || status=$$?; \
	if [ $$status -gt 1 ] || [ ! -f $@ ]; then \
	  tail -n 20 $(CHECKS_DIR)/clock_report_func_typ.log; rm -f $@; exit 1; \
	fi

# The simulation's old log goes first, so a run that can't start is not
# judged by an earlier one.
divided-clocks: $(DIVIDED_REPORTS)
	@rm -f $(CHECKS_DIR)/sim_phase_netlist.log
	@$(MAKE) --no-print-directory sim-phase-netlist > $(CHECKS_DIR)/divided_clocks_sim.log 2>&1 || true
	$(CHECK_PYTHON) scripts/divided_clocks.py --design $(HANDOFF_DESIGN) --phase-log $(CHECKS_DIR)/sim_phase_netlist.log \
	  --reports $(DIVIDED_REPORTS) --output $(CHECKS_DIR)/divided_clocks.txt

# ------------------------------------------------------------------------------
# Masks of a metal-only change
# ------------------------------------------------------------------------------
# A layout compared with itself must differ on no mask, and a copy with one
# longer Metal3 wire and a moved via cell on exactly Metal1, Via1, Metal2 and
# Metal3.
.PHONY: mask-diff-selftest
mask-diff-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	$(KLAYOUT_PYTHON) tests/cases/mask_layouts.py $(CHECKS_DIR)/selftest
	$(KLAYOUT_PYTHON) scripts/mask_diff.py --before $(CHECKS_DIR)/selftest/mask_before.gds \
	  --after $(CHECKS_DIR)/selftest/mask_before.gds --out $(CHECKS_DIR)/selftest/mask_same.txt
	@grep -qx "masks: none" $(CHECKS_DIR)/selftest/mask_same.txt || { cat $(CHECKS_DIR)/selftest/mask_same.txt; exit 1; }
	$(KLAYOUT_PYTHON) scripts/mask_diff.py --before $(CHECKS_DIR)/selftest/mask_before.gds \
	  --after $(CHECKS_DIR)/selftest/mask_after.gds --out $(CHECKS_DIR)/selftest/mask_changed.txt
	@grep -qx "masks: Metal1 Via1 Metal2 Metal3" $(CHECKS_DIR)/selftest/mask_changed.txt \
	  || { cat $(CHECKS_DIR)/selftest/mask_changed.txt; exit 1; }
	@echo "mask_diff self-test passed"
