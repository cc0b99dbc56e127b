# ------------------------------------------------------------------------------
# checks.mk  Layout checks outside the sign-off command
# ------------------------------------------------------------------------------

CHECKS_DIR      := build/checks
LAYOUT_RESULTS  ?= build/flow/results
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
CHECK_PYTHON    ?= python3

CLOCK_LAYOUT    ?= $(LAYOUT_RESULTS)/6_final.def
CLOCK_SPEF_slow ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final_slow.spef) $(LAYOUT_RESULTS)/6_final.spef)
CLOCK_SPEF_fast ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final_fast.spef) $(LAYOUT_RESULTS)/6_final.spef)
CLOCK_MODES     ?= func shift
CLOCK_CORNERS   ?= slow fast
CLOCK_SDC_DIR   ?= constraints
FINAL_GDS       ?= $(LAYOUT_RESULTS)/6_final.gds
FLOORPLAN_DEF   ?= $(LAYOUT_RESULTS)/2_floorplan.def
SYNTH_NETLIST   ?= $(LAYOUT_RESULTS)/1_synth.v
SLOW_LIBERTY    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-clock check-tm2 check-tm2-selftest check-utilization check-utilization-selftest layout-checks

# ------------------------------------------------------------------------------
# Clock insertion, skew and slew
# ------------------------------------------------------------------------------
# Every mode and corner runs even after a failure, and the target fails at the end.
check-clock:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    spef=$(CLOCK_SPEF_slow); [ $$corner = fast ] && spef=$(CLOCK_SPEF_fast); \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(CLOCK_LAYOUT) \
	    CLOCK_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CLOCK_SPEF=$$spef CLOCK_OUT=$(CHECKS_DIR) \
	      openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	      > $(CHECKS_DIR)/clock_report_$${mode}_$${corner}.log 2>&1 || status=1; \
	    if [ -f $(CHECKS_DIR)/clock_report_$${mode}_$${corner}.txt ]; then \
	      cat $(CHECKS_DIR)/clock_report_$${mode}_$${corner}.txt; \
	    else \
	      tail -n 20 $(CHECKS_DIR)/clock_report_$${mode}_$${corner}.log; status=1; \
	    fi; \
	    echo; \
	  done; \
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

layout-checks: check-utilization check-clock check-tm2
