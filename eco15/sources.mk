# ------------------------------------------------------------------------------
# sources.mk  Patched sources of releases 1.5 and 2.5
# ------------------------------------------------------------------------------

# Release 1.5 is release 1.4's sources with the patches of eco15/, and
# release 2.5 is release 2.4's with the same patches, each with its own top
# level. The test of carriers that lock a frame apart joins the run of the
# error test.
ECO15_DIR        = build/eco15
ECO15_SRC        = $(ECO15_DIR)/src
ECO15_DESIGN     = $(ECO15_SRC)/design.json
ECO15_PATCHES    = $(wildcard eco15/rtl.patch eco15/top.patch eco15/model.patch eco15/tb.patch)
ECO15_TESTS      = errors:staggered_lock
ECO15_RTL        = $(patsubst $(ECO14_SRC)/%,$(ECO15_SRC)/%,$(ECO14_RTL))

FSYNC8_25_DIR     = $(FSYNC8_DIR)/eco25
FSYNC8_25_SRC     = $(FSYNC8_25_DIR)/src
FSYNC8_25_DESIGN  = $(FSYNC8_25_SRC)/design.json
FSYNC8_25_PATCHES = $(wildcard eco15/rtl.patch eco15/top8.patch eco15/model.patch eco15/tb.patch)
FSYNC8_25_RTL     = $(patsubst $(FSYNC8_24_SRC)/%,$(FSYNC8_25_SRC)/%,$(FSYNC8_24_RTL))

.PHONY: eco15-sources fsync8-eco25-sources

eco15-sources: $(ECO15_DIR)/stamps/sources.hash

$(ECO15_DIR)/stamps/sources.hash: $(ECO14_DIR)/stamps/sources.hash $(ECO15_PATCHES) \
        eco12/design_json.py eco15/sources.mk FORCE
	$(call patched_copy,$@,$(ECO14_SRC),$(ECO14_DESIGN),$(ECO15_SRC),$(ECO15_DESIGN),$(ECO15_PATCHES),$(ECO15_TESTS))

fsync8-eco25-sources: $(FSYNC8_25_DIR)/stamps/sources.hash

$(FSYNC8_25_DIR)/stamps/sources.hash: $(FSYNC8_24_DIR)/stamps/sources.hash $(FSYNC8_25_PATCHES) \
        eco12/design_json.py eco15/sources.mk FORCE
	$(call patched_copy,$@,$(FSYNC8_24_SRC),$(FSYNC8_24_DESIGN),$(FSYNC8_25_SRC),$(FSYNC8_25_DESIGN),$(FSYNC8_25_PATCHES),$(ECO15_TESTS))
