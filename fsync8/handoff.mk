# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of the eight-carrier level
# ------------------------------------------------------------------------------

# The views of trofa_fsync8 come from release 2.2's metal-only ECO layout by
# the rules of flow/handoff.mk, run in a second make with the level's name
# and folders. Its small views are committed in their own folder beside
# trofa_fsync's.
FSYNC8_HANDOFF_DIR = $(FSYNC8_DIR)/handoff
FSYNC8_CHECKS_DIR  = $(FSYNC8_22_DIR)/checks

FSYNC8_LEVEL = HANDOFF_DESIGN=trofa_fsync8 HANDOFF_TARGET=fsync8-handoff \
    HANDOFF_DIR=$(FSYNC8_HANDOFF_DIR) HANDOFF_COMMITTED=handoff/trofa_fsync8 \
    HANDOFF_LAYOUT_DIR=$(FSYNC8_22_DIR)/results HANDOFF_STEM=6_final HANDOFF_CLOCK_DIR=$(FSYNC8_CHECKS_DIR)

FSYNC8_HANDOFF = $(MAKE) --no-print-directory $(FSYNC8_LEVEL)

.PHONY: fsync8-handoff fsync8-parasitics fsync8-handoff-views fsync8-handoff-checksums \
        fsync8-check-handoff-cells fsync8-check-handoff-cells-selftest

# The views, each checked to name trofa_fsync8 as its top cell
fsync8-handoff:
	$(FSYNC8_HANDOFF) handoff check-handoff-cells

fsync8-parasitics fsync8-handoff-views fsync8-handoff-checksums fsync8-check-handoff-cells \
fsync8-check-handoff-cells-selftest: fsync8-%:
	$(FSYNC8_HANDOFF) $*
