# ------------------------------------------------------------------------------
# metal_eco.mk  Metal-only ECO of releases 1.2 and 2.2
# ------------------------------------------------------------------------------

# Each level's released routed database takes the register file's spare
# gate: the edit, the cut of the old wires, the route of the changed nets
# alone in a scratch session, the splice, and the final report and GDS of
# the flow. Each step saves its result, and make redoes a step when the
# content of its inputs changes.
METAL_ECO_SCRIPTS = flow/metal_eco.tcl flow/metal_eco_def.py flow/metal_eco_route.tcl flow/metal_eco_final.tcl \
                    flow/metal_eco.mk

# The router is given the fewest layers first. Each wider set is tried only
# when the narrower one leaves a violation or an unrouted net.
METAL_ECO_LAYERS  = Metal2 Metal3 Metal4
METAL_ECO_MARGIN  = 30

# $(1) level key, $(2) build folder, $(3) start database stem, $(4) flow settings
define METAL_ECO_LEVEL
$(1)_RESULTS = $(2)/results
$(1)_OBJECTS = $(2)/objects
$(1)_REPORTS = $(2)/reports
$(1)_LOGS    = $(2)/logs
$(1)_START   = $(3)
$(1)_ORFS    = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(CURDIR)/$(4) \
               FLOW_VARIANT=$(notdir $(2)) WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs \
               REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects FLOORPLAN_DIR=$(2)/floorplan \
               NUM_CORES=$$(FLOW_THREADS) OPENROAD_EXE=$$(PNR_EXE)

$(2)/stamps/metal_start.hash: $(3).odb $(3).sdc $(3).def $(3).gds $$(METAL_ECO_SCRIPTS) FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$$(METAL_ECO_LAYERS) $$(METAL_ECO_MARGIN)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Edit of the connections, and the old wires cut from the pins that left
$(2)/objects/metal_eco_cut.def: $(2)/stamps/metal_start.hash
	@mkdir -p $(2)/objects $(2)/reports $(2)/logs $(2)/results
	ECO_START_ODB=$(3).odb ECO_CHANGES=$(2)/objects/metal_eco_changes.txt \
	ECO_PATCHED_DEF=$(2)/objects/metal_eco_patched.def ECO_PATCHED_ODB=$(2)/objects/metal_eco_patched.odb \
	    $$(call RUN_PNR_SCRIPT,flow/metal_eco.tcl,$(3).odb,$(2)/logs/metal_eco_edit.log)
	$$(PYTHON) flow/metal_eco_def.py cut --input $(2)/objects/metal_eco_patched.def \
	    --changes $(2)/objects/metal_eco_changes.txt --lef $$(FLOW_LEFS) --output $$@.new \
	    > $(2)/reports/metal_eco_cut.txt
	mv $$@.new $$@

# Route of the changed nets alone, on the fewest layers that route them
$(2)/objects/metal_eco_routed.def: $(2)/objects/metal_eco_cut.def
	@rm -f $$@ $(2)/reports/metal_eco_layers.txt
	@for layer in $$(METAL_ECO_LAYERS); do \
	  if ECO_LEFS="$$(FLOW_LEFS)" ECO_PATCHED_DEF=$$< ECO_CHANGES=$(2)/objects/metal_eco_changes.txt \
	     ECO_TOP_LAYER=$$$$layer ECO_MARGIN=$$(METAL_ECO_MARGIN) ECO_ROUTE_DRC=$(2)/reports/metal_eco_drc_$$$$layer.rpt \
	     ECO_ROUTED_DEF=$(2)/objects/metal_eco_routed_$$$$layer.def \
	     $$(PNR_EXE) -exit -no_splash flow/metal_eco_route.tcl > $(2)/logs/metal_eco_route_$$$$layer.log 2>&1; then \
	    grep '^metal_eco_route:' $(2)/logs/metal_eco_route_$$$$layer.log | tee $(2)/reports/metal_eco_layers.txt; \
	    cp $(2)/objects/metal_eco_routed_$$$$layer.def $$@; \
	    break; \
	  fi; \
	  echo "metal_eco: no clean route up to $$$$layer"; grep '^metal_eco_route:' $(2)/logs/metal_eco_route_$$$$layer.log; \
	done
	@test -f $$@ || { echo "metal_eco: no clean route on $$(METAL_ECO_LAYERS)"; exit 1; }

# The router's wiring of the changed nets in the cut layout, and its database
$(2)/results/6_1_fill.odb: $(2)/objects/metal_eco_routed.def
	$$(PYTHON) flow/metal_eco_def.py splice --input $(2)/objects/metal_eco_cut.def --routed $$< \
	    --changes $(2)/objects/metal_eco_changes.txt --lef $$(FLOW_LEFS) \
	    --output $(2)/objects/metal_eco_spliced.def --tcl $(2)/objects/metal_eco_wires.tcl \
	    > $(2)/reports/metal_eco_splice.txt
	ECO_PATCHED_ODB=$(2)/objects/metal_eco_patched.odb ECO_WIRES=$(2)/objects/metal_eco_wires.tcl \
	ECO_ANTENNA_REPORT=$(2)/reports/metal_eco_antennas.txt ECO_FINAL_ODB=$$@ \
	    $$(PNR_EXE) -exit -no_splash flow/metal_eco_final.tcl > $(2)/logs/metal_eco_final.log 2>&1 \
	    || { tail -20 $(2)/logs/metal_eco_final.log; exit 1; }
	cp $(3).sdc $(2)/results/5_route.sdc

# Final report and GDS of the flow
$(2)/results/6_final.def: $(2)/results/6_1_fill.odb
	$$($(1)_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report > $(2)/logs/6_final.log 2>&1 \
	    || { tail -30 $(2)/logs/6_final.log; exit 1; }

$(2)/results/6_final.gds: $(2)/results/6_final.def
	$$($(1)_ORFS) do-gds > $(2)/logs/6_gds.log 2>&1 || { tail -30 $(2)/logs/6_gds.log; exit 1; }

# Masks that differ from the released GDS, layer by layer
$(2)/reports/metal_eco_masks.txt: $(2)/results/6_final.gds scripts/mask_diff.py
	$$(KLAYOUT_PYTHON) scripts/mask_diff.py --before $(3).gds --after $$< --out $$@.new
	mv $$@.new $$@
	@cat $$@
endef

# Release 1.2 on release 1.1's layout, release 2.2 on release 2.1's
ECO12_BUILD = build/eco12
FSYNC8_22_BUILD = $(FSYNC8_22_DIR)
$(eval $(call METAL_ECO_LEVEL,ECO12,$(ECO12_BUILD),$(ECO_RESULTS)/eco_final,flow/config.mk))
$(eval $(call METAL_ECO_LEVEL,FSYNC8_22,$(FSYNC8_22_BUILD),$(FSYNC8_RESULTS)/6_final,flow/fsync8/config.mk))

# The released layouts are built where they are missing.
$(ECO_RESULTS)/eco_final.odb $(ECO_RESULTS)/eco_final.gds: $(ECO_RESULTS)/eco_final.def ;
$(ECO_RESULTS)/eco_final.sdc: $(ECO_RESULTS)/eco_final.def
	cp $(ECO_RESULTS)/6_final.sdc $@

.PHONY: eco12-synth eco12-layout fsync8-eco22-synth fsync8-eco22-layout

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, for the equivalence of the final netlists
# ------------------------------------------------------------------------------

$(ECO12_BUILD)/stamps/synth.hash: $(ECO12_DIR)/stamps/sources.hash tools/synth.tcl $(FLOW_SETTINGS) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO12_RTL); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO12_BUILD)/synth/1_synth.v: $(ECO12_BUILD)/stamps/synth.hash
	@mkdir -p $(ECO12_BUILD)/logs
	rm -rf $(ECO12_BUILD)/synth
	$(call SYNTHESIZE,$(ECO12_BUILD)/synth,6,$(FLOW_THREADS),$(ECO12_RTL)) \
	    > $(ECO12_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(ECO12_BUILD)/logs/1_synth.log; exit 1; }

$(FSYNC8_22_BUILD)/stamps/synth.hash: $(FSYNC8_22_DIR)/stamps/sources.hash tools/synth.tcl $(FLOW_SETTINGS) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) $(FSYNC8_22_RTL); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FSYNC8_22_BUILD)/synth/1_synth.v: DESIGN_TOP = trofa_fsync8
$(FSYNC8_22_BUILD)/synth/1_synth.v: $(FSYNC8_22_BUILD)/stamps/synth.hash
	@mkdir -p $(FSYNC8_22_BUILD)/logs
	rm -rf $(FSYNC8_22_BUILD)/synth
	$(call SYNTHESIZE,$(FSYNC8_22_BUILD)/synth,8,$(FLOW_THREADS),$(FSYNC8_22_RTL)) \
	    > $(FSYNC8_22_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(FSYNC8_22_BUILD)/logs/1_synth.log; exit 1; }

eco12-synth: eco12-sources
	$(MAKE) --no-print-directory $(ECO12_BUILD)/synth/1_synth.v

fsync8-eco22-synth: fsync8-eco22-sources
	$(MAKE) --no-print-directory $(FSYNC8_22_BUILD)/synth/1_synth.v

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

eco12-layout: eco-layout eco12-synth
	$(MAKE) --no-print-directory $(ECO12_BUILD)/reports/metal_eco_masks.txt

fsync8-eco22-layout: fsync8-layout fsync8-eco22-synth
	$(MAKE) --no-print-directory $(FSYNC8_22_BUILD)/reports/metal_eco_masks.txt
