# ------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the block
# ------------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := build
CONFIG      := signoff/trofa_fsync.toml
ECO_CONFIG  := signoff/trofa_fsync_eco.toml
ECO12_CONFIG := signoff/trofa_fsync_eco12.toml
ECO13_CONFIG := signoff/trofa_fsync_eco13.toml
ECO14_CONFIG := signoff/trofa_fsync_eco14.toml
ECO15_CONFIG := signoff/trofa_fsync_eco15.toml
FSYNC8_CONFIG := signoff/trofa_fsync8.toml
FSYNC8_22_CONFIG := signoff/trofa_fsync8_eco22.toml
FSYNC8_23_CONFIG := signoff/trofa_fsync8_eco23.toml
FSYNC8_24_CONFIG := signoff/trofa_fsync8_eco24.toml
FSYNC8_25_CONFIG := signoff/trofa_fsync8_eco25.toml
PYTHON      ?= python3

.PHONY: all ci ci-parallel ci-channels model-test cases cases-check bench bench-ci bench-ci-eco eco15-model-test \
        eco15-cases-check fsync8-eco25-cases-check early signoff signoff-1.0 \
        check-release10-def check-release21-def fsync8-bench-ci fsync8-early fsync8-readme-picture \
        readme-picture clean

all: bench

# ------------------------------------------------------------------------------
# Tool-specific targets (synthesis, layout, simulation, equivalence)
# ------------------------------------------------------------------------------
include tools/tools.mk
include tools/checks.mk
include tools/gate_proofs.mk
include scripts/checks.mk
include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
include eco/sources.mk
include flow/functional_eco.mk
include eco/checks.mk
include fsync8/sources.mk
include fsync8/level.mk
include fsync8/handoff.mk
include fsync8/layout_checks.mk
include fsync8/checks.mk
include eco12/sources.mk
include eco13/sources.mk
include eco13/layout.mk
include eco13/layout23.mk
include flow/metal_eco.mk
include eco12/checks.mk
include eco13/checks.mk
include eco13/checks23.mk
include eco14/sources.mk
include eco14/layout.mk
include eco14/layout24.mk
include eco14/checks.mk
include eco15/sources.mk
include eco15/layout.mk
include eco15/layout25.mk
include eco15/checks.mk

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

# The same on the patched copy of release 1.5, whose bench holds release
# 1.1's tests, the register-file reset cases, the drain test, the reload
# after a cut handshake and the carriers that lock a frame apart
bench-ci-eco: eco15-sources
	signoff run $(ECO15_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-eco

# The patched model's tests, which hold the drain without gaps and the
# carriers that lock a frame apart
eco15-model-test: eco15-sources
	cd $(ECO15_SRC) && $(PYTHON) -m pytest -q model

# The bench alone on the patched copies of releases 1.5 and 2.5
.PHONY: eco15-bench fsync8-eco25-bench
eco15-bench: eco15-sources
	signoff run $(ECO15_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/bench-eco15

fsync8-eco25-bench: fsync8-eco25-sources
	signoff run $(FSYNC8_25_CONFIG) --only lock,design,bench -j 8 --out $(FSYNC8_DIR)/signoff/bench-eco25

# The patched model writes again the expected beats of every scenario
eco15-cases-check: eco15-sources
	cd $(ECO15_SRC) && $(PYTHON) model/make_cases.py --check

fsync8-eco25-cases-check: fsync8-eco25-sources
	cd $(FSYNC8_25_SRC) && $(PYTHON) model/make_cases.py --check

# Constraints and taps on the globally placed design
early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff/early

# Channel density of the globally placed design
ci-channels: ci-flow
	$(MAKE) --no-print-directory check-channels CHANNEL_DEF=$(FLOW_RESULTS)/3_3_place_gp.def

# The same on trofa_fsync8 at release 2.5
fsync8-bench-ci: fsync8-eco25-sources
	signoff run $(FSYNC8_25_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(FSYNC8_DIR)/signoff/ci

# trofa_fsync8 through global placement: the floorplan and scan check, the
# equivalence of its placed netlist, its constraints and taps, and the
# floorplan's channel budget seen to stop narrowed channels
fsync8-early: fsync8-ci-flow
	signoff run $(FSYNC8_CONFIG) --early $(FSYNC8_RESULTS)/3_3_place_gp.def --out $(FSYNC8_DIR)/signoff/early
	$(MAKE) --no-print-directory fsync8-floorplan-selftest

# The function runs spend most of their time in one compiler process each,
# so they run beside each other and beside the layout steps.
ci: model-test cases-check eco15-sources fsync8-eco25-sources eco15-model-test
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-parallel

ci-parallel: bench-ci bench-ci-eco bench-random early ci-channels fsync8-bench-ci fsync8-early fsync8-eco25-gate-proofs \
             fsync8-eco25-gate-proofs-selftest eco15-cut-probe fsync8-eco25-cut-probe eco15-reload-probe \
             fsync8-eco25-reload-probe eco15-cases-check fsync8-eco25-cases-check

# ------------------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------------------

# The release-1.0 routed database is the start of the release-1.1 ECO and its
# frozen check, so the shared flow must still rebuild it bit for bit.
RELEASE10_DEF        ?= $(FLOW_RESULTS)/6_final.def
RELEASE10_DEF_SHA256  = 915c332bd52a7ce29b19c42ce4b464fedbe422bd86dcd8a3d4c1fec90c5e3506

check-release10-def:
	@test -f $(RELEASE10_DEF) || { echo "check-release10-def: no $(RELEASE10_DEF)"; exit 1; }
	@echo "$(RELEASE10_DEF_SHA256)  $(RELEASE10_DEF)" | sha256sum --check --quiet \
	  && echo "check-release10-def: $(RELEASE10_DEF) is release 1.0's (SHA-256 $(RELEASE10_DEF_SHA256))" \
	  || { echo "check-release10-def: FAIL, $(RELEASE10_DEF) differs from release 1.0's"; exit 1; }

# Release 2.1's routed database is the start of the release-2.2 metal-only
# change, and release 2.3 keeps its floorplan, so it too must come back bit
# for bit from the shared flow.
RELEASE21_DEF        ?= $(FSYNC8_RESULTS)/6_final.def
RELEASE21_DEF_SHA256  = a091a10f24fc8d615b9f27323eba20c71624fbbff706a7f4871e51db132cf564

check-release21-def:
	@test -f $(RELEASE21_DEF) || { echo "check-release21-def: no $(RELEASE21_DEF)"; exit 1; }
	@echo "$(RELEASE21_DEF_SHA256)  $(RELEASE21_DEF)" | sha256sum --check --quiet \
	  && echo "check-release21-def: $(RELEASE21_DEF) is release 2.1's (SHA-256 $(RELEASE21_DEF_SHA256))" \
	  || { echo "check-release21-def: FAIL, $(RELEASE21_DEF) differs from release 2.1's"; exit 1; }

# Every release of both levels is built, and the new ones are signed off:
# trofa_fsync at release 1.5, the all-layer ECO on release 1.4's layout
# (itself the all-layer ECO on release 1.3's, and that on release 1.2's, the
# metal-only change on release 1.1's, which is the ECO on release 1.0's),
# and trofa_fsync8 at release 2.5, the all-layer ECO on release 2.4's layout
# (the all-layer ECO on release 2.3's, laid out again in release 2.2's
# floorplan, release 2.2 being the metal-only change on release 2.1). Every
# step after the layouts runs even when an earlier one fails, so that one
# run lists all that is still missing, and the target fails at the end. One
# sign-off command runs at a time.
SIGNOFF_STEPS   = check-release10-def eco15-checks eco15-check-spares eco15-bench-random \
                  mask-diff-selftest eco15-cut-probe eco15-reload-probe
FSYNC8_STEPS    = check-release21-def fsync8-eco25-checks fsync8-floorplan-selftest fsync8-eco25-bench-random \
                  fsync8-eco25-cut-probe fsync8-eco25-reload-probe

SIGNOFF_CHECKS  = $(HANDOFF_CLOCK_DIR)
SIGNOFF_FAILED  = $(BUILD)/signoff_failed.txt
FSYNC8_SIGNOFF  = $(FSYNC8_CHECKS_DIR)/signoff.log

# The hand-off views are built ahead of each sign-off command, which compares
# them with the committed ones.
signoff:
	@mkdir -p $(SIGNOFF_CHECKS) $(dir $(FSYNC8_SIGNOFF)) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@for step in layout eco-layout eco12-layout eco13-layout eco14-layout eco15-layout handoff; do \
	  $(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_FAILED); \
	done
	signoff run $(ECO15_CONFIG) -j 8 $(SIGNOFF_ARGS) | tee $(SIGNOFF_CHECKS)/signoff.log || true
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_CHECKS)/signoff.log || echo signoff >> $(SIGNOFF_FAILED)
	@for step in fsync8-layout fsync8-eco22-layout fsync8-eco23-layout fsync8-eco24-layout fsync8-eco25-layout \
	            fsync8-handoff; do \
	  $(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_FAILED); \
	done
	signoff run $(FSYNC8_25_CONFIG) -j 8 $(SIGNOFF_ARGS) | tee $(FSYNC8_SIGNOFF) || true
	@grep -q '^SIGNOFF PASS' $(FSYNC8_SIGNOFF) || echo fsync8-signoff >> $(SIGNOFF_FAILED)
	@for step in $(SIGNOFF_STEPS) $(FSYNC8_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: FAIL in" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff: PASS"

# Release 1.0's routed database with its own configuration
signoff-1.0:
	$(MAKE) --no-print-directory layout
	@mkdir -p $(BUILD)/checks
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) | tee $(BUILD)/checks/signoff-1.0.log || true
	@grep -q '^SIGNOFF PASS' $(BUILD)/checks/signoff-1.0.log && echo "make signoff-1.0: PASS" \
	  || { echo "make signoff-1.0: FAIL"; exit 1; }

# ------------------------------------------------------------------------------
# Layout picture of the README
# ------------------------------------------------------------------------------

# Release 1.5's layout, which the integration notes show, and trofa_fsync8's
# release 2.5, which the README shows
readme-picture: $(ECO15_BUILD)/results/eco_final.def flow/layout_picture.tcl
	LAYOUT_WIDTH=800 $(call LAYOUT_PICTURE,$(ECO15_BUILD)/results/eco_final.def,doc/layout.png)

fsync8-readme-picture: $(FSYNC8_25_RESULTS)/6_final.def flow/layout_picture.tcl
	LAYOUT_WIDTH=800 $(call LAYOUT_PICTURE,$(FSYNC8_25_RESULTS)/6_final.def,doc/layout_fsync8.png)

clean:
	rm -rf $(BUILD)/*
