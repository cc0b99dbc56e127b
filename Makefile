# ------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the block
# ------------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := build
CONFIG      := signoff/trofa_fsync.toml
PYTHON      ?= python3

.PHONY: all ci model-test cases cases-check bench bench-ci early signoff clean

all: bench

# ------------------------------------------------------------------------------
# Tool-specific targets (synthesis, layout, simulation, equivalence)
# ------------------------------------------------------------------------------
include tools/tools.mk
include tools/checks.mk
include scripts/checks.mk
include flow/flow.mk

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

ci: model-test cases-check bench-ci ci-flow early

clean:
	rm -rf $(BUILD)/*
