# ------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the block
# ------------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := build
CONFIG      := signoff/trofa_fsync.toml
PYTHON      ?= python3

.PHONY: all ci ci-channels model-test cases cases-check bench bench-ci early signoff readme-picture clean

all: bench

# ------------------------------------------------------------------------------
# Tool-specific targets (synthesis, layout, simulation, equivalence)
# ------------------------------------------------------------------------------
include tools/tools.mk
include tools/checks.mk
include scripts/checks.mk
include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
include eco/sources.mk

# ------------------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

# ------------------------------------------------------------------------------
# Testbench through the sign-off command
# ------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Bench, coverage and mutants through the sign-off command
bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

# Constraints and taps on the globally placed design
early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff/early

# Channel density of the globally placed design
ci-channels: ci-flow
	$(MAKE) --no-print-directory check-channels CHANNEL_DEF=$(FLOW_RESULTS)/3_3_place_gp.def

ci: model-test cases-check bench-ci bench-random ci-flow early ci-channels

# ------------------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------------------

# Every step after the layout runs even when an earlier one fails, so that one
# run lists all that is still missing, and the target fails at the end.
SIGNOFF_STEPS = layout-checks check-utilization-selftest check-tm2-selftest check-channels-selftest sim-scan \
                sim-phase-netlist sim-xstate sim-xstate-netlist divided-clocks check-models check-models-selftest \
                bench-random

SIGNOFF_FAILED = $(BUILD)/checks/signoff_failed.txt

# The hand-off views are built ahead of the sign-off command, which compares
# them with the committed ones.
signoff:
	$(MAKE) --no-print-directory layout
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory handoff || echo handoff >> $(SIGNOFF_FAILED)
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) | tee $(BUILD)/checks/signoff.log || true
	@grep -q '^SIGNOFF PASS' $(BUILD)/checks/signoff.log || echo signoff >> $(SIGNOFF_FAILED)
	@for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: FAIL in" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff: PASS"

# ------------------------------------------------------------------------------
# Layout picture of the README
# ------------------------------------------------------------------------------

readme-picture: $(FLOW_RESULTS)/6_final.def flow/layout_picture.tcl
	LAYOUT_WIDTH=800 $(call LAYOUT_PICTURE,$(FLOW_RESULTS)/6_final.def,doc/layout.png)

clean:
	rm -rf $(BUILD)/*
