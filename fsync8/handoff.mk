# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of the eight-carrier level
# ------------------------------------------------------------------------------

# The views of trofa_fsync8 come from release 2.5's layout (eco15/layout25.mk)
# by the rules of flow/handoff.mk, run in a second make with the level's name
# and folders. Its small views are committed in their own folder beside
# trofa_fsync's.
FSYNC8_HANDOFF_DIR    ?= $(FSYNC8_DIR)/handoff
FSYNC8_COMMITTED      ?= handoff/trofa_fsync8
FSYNC8_HANDOFF_LAYOUT ?= $(FSYNC8_25_RESULTS)
FSYNC8_CHECKS_DIR     ?= $(FSYNC8_25_CHECKS)

FSYNC8_LEVEL = HANDOFF_DESIGN=trofa_fsync8 HANDOFF_TARGET=fsync8-handoff \
    HANDOFF_DIR=$(FSYNC8_HANDOFF_DIR) HANDOFF_COMMITTED=$(FSYNC8_COMMITTED) \
    HANDOFF_LAYOUT_DIR=$(FSYNC8_HANDOFF_LAYOUT) HANDOFF_STEM=6_final HANDOFF_CLOCK_DIR=$(FSYNC8_CHECKS_DIR)

# Release 2.2's own checks keep its metal-only layout on release 2.1's
# floorplan. Its views are built in a folder of their own, so that they
# replace neither the hand-off views nor their committed copy.
FSYNC8_22_HANDOFF_TARGETS = fsync8-eco22-checks

$(FSYNC8_22_HANDOFF_TARGETS): export FSYNC8_HANDOFF_LAYOUT = $(FSYNC8_22_DIR)/results
$(FSYNC8_22_HANDOFF_TARGETS): export FSYNC8_LAYOUT_RESULTS = $(FSYNC8_RESULTS)
$(FSYNC8_22_HANDOFF_TARGETS): export FSYNC8_CHECKS_DIR     = $(FSYNC8_22_DIR)/checks
$(FSYNC8_22_HANDOFF_TARGETS): export FSYNC8_HANDOFF_DIR    = $(FSYNC8_22_DIR)/handoff
$(FSYNC8_22_HANDOFF_TARGETS): export FSYNC8_COMMITTED      = $(FSYNC8_22_DIR)/handoff/views

# Release 2.3's own checks keep its new layout, with views of their own.
FSYNC8_23_HANDOFF_TARGETS = fsync8-eco23-checks

$(FSYNC8_23_HANDOFF_TARGETS): export FSYNC8_HANDOFF_LAYOUT = $(FSYNC8_23_RESULTS)
$(FSYNC8_23_HANDOFF_TARGETS): export FSYNC8_CHECKS_DIR     = $(FSYNC8_23_CHECKS)
$(FSYNC8_23_HANDOFF_TARGETS): export FSYNC8_HANDOFF_DIR    = $(FSYNC8_23_DIR)/handoff
$(FSYNC8_23_HANDOFF_TARGETS): export FSYNC8_COMMITTED      = $(FSYNC8_23_DIR)/handoff/views

# Release 2.4's own checks keep its all-layer ECO layout, with views of their
# own.
FSYNC8_24_HANDOFF_TARGETS = fsync8-eco24-checks

$(FSYNC8_24_HANDOFF_TARGETS): export FSYNC8_HANDOFF_LAYOUT = $(FSYNC8_24_RESULTS)
$(FSYNC8_24_HANDOFF_TARGETS): export FSYNC8_CHECKS_DIR     = $(FSYNC8_24_CHECKS)
$(FSYNC8_24_HANDOFF_TARGETS): export FSYNC8_HANDOFF_DIR    = $(FSYNC8_24_DIR)/handoff
$(FSYNC8_24_HANDOFF_TARGETS): export FSYNC8_COMMITTED      = $(FSYNC8_24_DIR)/handoff/views

FSYNC8_HANDOFF = $(MAKE) --no-print-directory $(FSYNC8_LEVEL)

.PHONY: fsync8-handoff fsync8-parasitics fsync8-handoff-views fsync8-handoff-checksums \
        fsync8-check-handoff-cells fsync8-check-handoff-cells-selftest

# The views, each checked to name trofa_fsync8 as its top cell
fsync8-handoff:
	$(FSYNC8_HANDOFF) handoff check-handoff-cells

fsync8-parasitics fsync8-handoff-views fsync8-handoff-checksums fsync8-check-handoff-cells \
fsync8-check-handoff-cells-selftest: fsync8-%:
	$(FSYNC8_HANDOFF) $*
