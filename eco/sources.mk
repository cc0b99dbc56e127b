# ------------------------------------------------------------------------------
# sources.mk  Patched copy of the release-1.0 sources for release 1.1
# ------------------------------------------------------------------------------

# The frozen RTL, bench, model and test cases stay as they are. Release 1.1
# is their copy under build/eco/src with the patches of eco/ applied in
# order, and a design description that names the copied files.
ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_BASE     = $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*.py) $(wildcard tests/cases/*.*) design.json
ECO_DESIGN   = $(ECO_SRC)/design.json
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: eco-sources eco-model-test eco-cases-check

eco-sources: $(ECO_DIR)/stamps/sources.hash

$(ECO_DIR)/stamps/sources.hash: $(ECO_BASE) $(ECO_PATCHES) eco/design_json.py eco/sources.mk FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@ && test -f $(ECO_DESIGN); then rm $$new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/cases && \
	  cp -r rtl tb model $(ECO_SRC)/ && cp tests/cases/*.* $(ECO_SRC)/tests/cases/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	  done && \
	  $(PYTHON) eco/design_json.py --root $(ECO_SRC) --out $(ECO_DESIGN) && \
	  mv $$new $@ && echo "eco-sources: $(ECO_SRC) from $(ECO_PATCHES)"; \
	fi

eco-model-test: eco-sources
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q model

eco-cases-check: eco-sources
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --check
