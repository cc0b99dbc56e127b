# ------------------------------------------------------------------------------
# sources.mk  Patched sources of releases 1.2 and 2.2
# ------------------------------------------------------------------------------

# Release 1.2 is release 1.1's sources with the patches below, and release
# 2.2 is release 2.1's with the same RTL patch and the bench patch. Both
# copies get a design description that names the copied files and runs the
# bench tests that the patches add.
ECO12_DIR       = build/eco12
ECO12_SRC       = $(ECO12_DIR)/src
ECO12_DESIGN    = $(ECO12_SRC)/design.json
ECO12_PATCHES   = $(wildcard eco12/rtl.patch eco12/tb.patch)
ECO12_TESTS     = reset_apb:reset_handshake,reset_idle
ECO12_RTL       = $(patsubst $(ECO_SRC)/%,$(ECO12_SRC)/%,$(ECO_RTL))

FSYNC8_22_DIR    = $(FSYNC8_DIR)/eco22
FSYNC8_22_SRC    = $(FSYNC8_22_DIR)/src
FSYNC8_22_DESIGN = $(FSYNC8_22_SRC)/design.json
FSYNC8_22_RTL    = $(patsubst $(FSYNC8_SRC)/%,$(FSYNC8_22_SRC)/%,$(FSYNC8_RTL))

.PHONY: eco12-sources fsync8-eco22-sources

# $(1) stamp, $(2) base folder, $(3) base description, $(4) copy, $(5) description,
# $(6) patches, $(7) bench tests added to existing runs, $(8) scenario files added
define patched_copy
	@mkdir -p $(dir $(1))
	@new=$(1).$$$$.new; { sha256sum $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $(1) && test -f $(5); then rm $$new; else \
	  rm -rf $(4) && mkdir -p $(4) && \
	  cp -r $(2)/rtl $(2)/tb $(2)/model $(2)/tests $(4)/ && \
	  for patch in $(6); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(4) < $$patch || { echo "$(4): $$patch does not apply"; exit 1; }; \
	  done && \
	  if [ -n "$(8)" ]; then cp $(8) $(4)/tests/cases/ && ( cd $(4) && $(PYTHON) model/make_cases.py > /dev/null ); fi && \
	  $(PYTHON) eco12/design_json.py --design $(3) --old-root $(2) --root $(4) \
	      $(addprefix --join ,$(7)) --out $(5) && \
	  mv $$new $(1) && echo "patched copy: $(4)"; \
	fi
endef

eco12-sources: $(ECO12_DIR)/stamps/sources.hash

$(ECO12_DIR)/stamps/sources.hash: $(ECO_DIR)/stamps/sources.hash $(ECO12_PATCHES) eco12/design_json.py eco12/sources.mk FORCE
	$(call patched_copy,$@,$(ECO_SRC),$(ECO_DESIGN),$(ECO12_SRC),$(ECO12_DESIGN),$(ECO12_PATCHES),$(ECO12_TESTS))

fsync8-eco22-sources: $(FSYNC8_22_DIR)/stamps/sources.hash

$(FSYNC8_22_DIR)/stamps/sources.hash: $(FSYNC8_DIR)/stamps/sources.hash $(ECO12_PATCHES) eco12/design_json.py eco12/sources.mk FORCE
	$(call patched_copy,$@,$(FSYNC8_SRC),$(FSYNC8_DESIGN),$(FSYNC8_22_SRC),$(FSYNC8_22_DESIGN),$(ECO12_PATCHES),$(ECO12_TESTS))
