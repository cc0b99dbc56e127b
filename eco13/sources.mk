# ------------------------------------------------------------------------------
# sources.mk  Patched sources of releases 1.3 and 2.3
# ------------------------------------------------------------------------------

# Release 1.3 is release 1.2's sources with the patches of eco13/ and the
# scenarios of tests/cases/release13, and release 2.3 is release 2.2's with
# the same patches, the eight-carrier gating patch and the scenarios of
# tests/cases/release23. The model in each copy writes the expected beats
# of every scenario again.
ECO13_DIR        = build/eco13
ECO13_SRC        = $(ECO13_DIR)/src
ECO13_DESIGN     = $(ECO13_SRC)/design.json
ECO13_PATCHES    = $(wildcard eco13/rtl.patch eco13/model.patch eco13/tb.patch)
ECO13_CASES      = $(sort $(wildcard tests/cases/release13/*.json))
ECO13_TESTS      = backpressure:drain_gaps
ECO13_RTL        = $(patsubst $(ECO12_SRC)/%,$(ECO13_SRC)/%,$(ECO12_RTL))

FSYNC8_23_DIR     = $(FSYNC8_DIR)/eco23
FSYNC8_23_SRC     = $(FSYNC8_23_DIR)/src
FSYNC8_23_DESIGN  = $(FSYNC8_23_SRC)/design.json
FSYNC8_23_PATCHES = $(ECO13_PATCHES) $(wildcard eco13/fsync8_gates.patch)
FSYNC8_23_CASES   = $(sort $(wildcard tests/cases/release23/*.json))
FSYNC8_23_RTL     = $(patsubst $(FSYNC8_22_SRC)/%,$(FSYNC8_23_SRC)/%,$(FSYNC8_22_RTL))

.PHONY: eco13-sources fsync8-eco23-sources

eco13-sources: $(ECO13_DIR)/stamps/sources.hash

$(ECO13_DIR)/stamps/sources.hash: $(ECO12_DIR)/stamps/sources.hash $(ECO13_PATCHES) $(ECO13_CASES) \
        eco12/design_json.py eco13/sources.mk FORCE
	$(call patched_copy,$@,$(ECO12_SRC),$(ECO12_DESIGN),$(ECO13_SRC),$(ECO13_DESIGN),$(ECO13_PATCHES),$(ECO13_TESTS),$(ECO13_CASES))

fsync8-eco23-sources: $(FSYNC8_23_DIR)/stamps/sources.hash

$(FSYNC8_23_DIR)/stamps/sources.hash: $(FSYNC8_22_DIR)/stamps/sources.hash $(FSYNC8_23_PATCHES) $(FSYNC8_23_CASES) \
        eco12/design_json.py eco13/sources.mk FORCE
	$(call patched_copy,$@,$(FSYNC8_22_SRC),$(FSYNC8_22_DESIGN),$(FSYNC8_23_SRC),$(FSYNC8_23_DESIGN),$(FSYNC8_23_PATCHES),$(ECO13_TESTS),$(FSYNC8_23_CASES))
