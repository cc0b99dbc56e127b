# ------------------------------------------------------------------------------
# sources.mk  Patched sources of releases 1.4 and 2.4
# ------------------------------------------------------------------------------

# Release 1.4 is release 1.3's sources with the patches of eco14/, and
# release 2.4 is release 2.3's with the same patches. The reload test joins
# the run of the core-reset test.
ECO14_DIR        = build/eco14
ECO14_SRC        = $(ECO14_DIR)/src
ECO14_DESIGN     = $(ECO14_SRC)/design.json
ECO14_PATCHES    = $(wildcard eco14/rtl.patch eco14/tb.patch)
ECO14_TESTS      = reset_core:reset_reload
ECO14_RTL        = $(patsubst $(ECO13_SRC)/%,$(ECO14_SRC)/%,$(ECO13_RTL))

FSYNC8_24_DIR     = $(FSYNC8_DIR)/eco24
FSYNC8_24_SRC     = $(FSYNC8_24_DIR)/src
FSYNC8_24_DESIGN  = $(FSYNC8_24_SRC)/design.json
FSYNC8_24_PATCHES = $(ECO14_PATCHES)
FSYNC8_24_RTL     = $(patsubst $(FSYNC8_23_SRC)/%,$(FSYNC8_24_SRC)/%,$(FSYNC8_23_RTL))

.PHONY: eco14-sources fsync8-eco24-sources

eco14-sources: $(ECO14_DIR)/stamps/sources.hash

$(ECO14_DIR)/stamps/sources.hash: $(ECO13_DIR)/stamps/sources.hash $(ECO14_PATCHES) \
        eco12/design_json.py eco14/sources.mk FORCE
	$(call patched_copy,$@,$(ECO13_SRC),$(ECO13_DESIGN),$(ECO14_SRC),$(ECO14_DESIGN),$(ECO14_PATCHES),$(ECO14_TESTS))

fsync8-eco24-sources: $(FSYNC8_24_DIR)/stamps/sources.hash

$(FSYNC8_24_DIR)/stamps/sources.hash: $(FSYNC8_23_DIR)/stamps/sources.hash $(FSYNC8_24_PATCHES) \
        eco12/design_json.py eco14/sources.mk FORCE
	$(call patched_copy,$@,$(FSYNC8_23_SRC),$(FSYNC8_23_DESIGN),$(FSYNC8_24_SRC),$(FSYNC8_24_DESIGN),$(FSYNC8_24_PATCHES),$(ECO14_TESTS))
