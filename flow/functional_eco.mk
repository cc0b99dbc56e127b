# ------------------------------------------------------------------------------
# functional_eco.mk  All-layer functional ECO on a routed layout
# ------------------------------------------------------------------------------

# Each all-layer ECO synthesizes its patched RTL, copies the changed cones
# into the start layout, places the new cells, routes the touched nets and
# repairs timing. Release 1.1 is the ECO on release 1.0's layout.
ECO_BUILD     = build/eco
ECO_START     = $(FLOW_RESULTS)/6_final
ECO_LIBERTY   = $(FLOW_SLOW_LIBS)

# Setup margin of the repair on placement parasitics, ahead of the route, for
# the routed wires and the slow corner's larger capacitance, which the
# estimate leaves out. At 0.4 ns the routed read-steering loop met with room
# and the SRAM read path stayed the worst (run r09).
ECO_PLACE_SETUP_MARGIN ?= 0.4
ECO_PLACE_INPUTS = $(FLOW_SETTINGS) flow/functional_eco.mk flow/functional_eco.tcl flow/spare_cells.tcl \
                   flow/global_route.tcl flow/modes.tcl constraints/func.sdc constraints/shift.sdc
ECO_ROUTE_INPUTS = $(FLOW_SETTINGS) flow/functional_route.tcl flow/global_route.tcl
ECO_CONE_SEARCH  = flow/functional_patch.py
ECO_CONE_SCRIPTS = flow/functional_patch.py

# Start values of other seeds than the patch search's, so that a net matched
# by chance there shows in the check of the final netlist. The write stages'
# frame-start rule is reached in only a few values of each seed, hence four
# of them, and the last run also proves the final netlist equal to the
# patched one with the registers cut.
ECO_CHECK_SEEDS ?= 2 3 4 5

# Stamps as in the flow: a stage is redone when the content of its inputs changes
define eco_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level key, $(2) target prefix, $(3) build folder, $(4) start layout stem,
# $(5) synthesized netlist of the start's RTL, $(6) patched RTL files,
# $(7) carriers, $(8) placement script, $(9) sign-off configuration.
# A level may name its own route script in $(1)_ROUTE_SCRIPT, settings of
# the route and the repair in $(1)_ROUTE_SETTINGS, further inputs of the
# repair in $(1)_REPAIR_INPUTS, and further options of its except list in
# $(1)_EXCEPT_SETTINGS.
define FUNCTIONAL_ECO_LEVEL
$(1)_RESULTS = $(3)/results
$(1)_REPORTS = $(3)/reports
$(1)_OBJECTS = $(3)/objects
$(1)_LOGS    = $(3)/logs
$(1)_STAMPS  = $(3)/stamps

$(1)_ROUTE_SCRIPT ?= flow/functional_route.tcl

$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$$(CURDIR)/flow/config.mk FLOW_VARIANT=$(notdir $(3)) WORK_HOME=$(3) \
            RESULTS_DIR=$(3)/results LOG_DIR=$(3)/logs REPORTS_DIR=$(3)/reports \
            OBJECTS_DIR=$(3)/objects FLOORPLAN_DIR=$$(FLOORPLAN_DIR) \
            NUM_CORES=$$(FLOW_THREADS) OPENROAD_EXE=$$(PNR_EXE)

.PHONY: $(2)-synth $(2)-cones $(2)-place $(2)-route $(2)-repair $(2)-check $(2)-path-classes $(2)-frozen-except

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

$(2)-synth: $(3)/synth/1_synth.v

# The patched RTL alone is synthesized, so a change of the bench or the model
# leaves the layout as it is.
$(6): $(3)/stamps/sources.hash ;

$(3)/stamps/synth.hash: $(6) constraints/func.sdc tools/synth.tcl $$(FLOW_SETTINGS) FORCE
	$$(call eco_stamp,NUM_CARRIERS=$(7))

$(3)/synth/1_synth.v: $(3)/stamps/synth.hash
	@mkdir -p $(3)/logs
	rm -rf $(3)/synth
	$$(call SYNTHESIZE,$(3)/synth,$(7),$$(FLOW_THREADS),$(6)) \
	    > $(3)/logs/1_synth.log 2>&1 || { tail -20 $(3)/logs/1_synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Start layout and changed cones
# ------------------------------------------------------------------------------

# The start layout is built first where it is missing.
$(4).odb $(4).sdc: $(4).def ;

$(3)/stamps/start.hash: $(4).odb $(4).sdc FORCE
	$$(call eco_stamp)

$(3)/results/eco_start.odb: $(3)/stamps/start.hash
	@mkdir -p $(3)/results $(3)/objects $(3)/logs
	cp $(4).odb $$@
	cp $(4).sdc $(3)/results/eco_start.sdc
	CONNECTIVITY=$(3)/objects/start_connectivity.txt \
	    $$(call RUN_PNR_SCRIPT,flow/eco_connectivity.tcl,$$@,$(3)/logs/start_connectivity.log)

$(2)-cones: $(3)/objects/functional_patch.txt

$(3)/objects/functional_patch.txt: $(3)/synth/1_synth.v $(3)/results/eco_start.odb \
                                   $(5) $$($(1)_CONE_SCRIPTS)
	@mkdir -p $(3)/reports
	$$(PYTHON) $$($(1)_CONE_SEARCH) --liberty $$(ECO_LIBERTY) --old $(5) \
	    --new $(3)/synth/1_synth.v --layout $(3)/objects/start_connectivity.txt \
	    --work $(3)/objects/patch_proof --patch $$@.new --report $(3)/reports/functional_cones.rpt
	mv $$@.new $$@

# ------------------------------------------------------------------------------
# Patch and placement
# ------------------------------------------------------------------------------

# Each step saves its database, and a run starts again at the first step
# whose inputs changed.
$(3)/stamps/place.hash: $(3)/objects/functional_patch.txt $(3)/stamps/start.hash $$($(1)_PLACE_INPUTS) FORCE
	$$(call eco_stamp,$$($(1)_PLACE_SETUP_MARGIN))

$(2)-place: $(3)/results/eco_placed.odb

$(3)/results/eco_placed.odb: $(3)/stamps/place.hash
	rm -f $$@
	ECO_PATCH=$$(abspath $(3)/objects/functional_patch.txt) ECO_PLACE_SETUP_MARGIN=$$($(1)_PLACE_SETUP_MARGIN) \
	    $$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(8) RUN_LOG_NAME_STEM=eco_place > /dev/null
	@test -f $$@ || { tail -30 $(3)/logs/eco_place.log; exit 1; }

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

$(3)/stamps/route.hash: $(3)/stamps/place.hash $$($(1)_ROUTE_INPUTS) FORCE
	$$(call eco_stamp)

$(2)-route: $(3)/results/5_route.odb

$(3)/results/5_route.odb: $(3)/stamps/route.hash $(3)/results/eco_placed.odb
	rm -f $$@
	$$($(1)_ORFS) $$($(1)_ROUTE_SETTINGS) run RUN_SCRIPT=$$(CURDIR)/$$($(1)_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=eco_route > /dev/null
	@test -f $$@ || { tail -30 $(3)/logs/eco_route.log; exit 1; }

# ------------------------------------------------------------------------------
# Timing and electrical repair of the release-1.0 ECO stage
# ------------------------------------------------------------------------------

# The level's setup and hold margins stand in for those of the stage, which
# are release 1.1's (ECO_SETUP_MARGIN and ECO_HOLD_MARGIN).
$(3)/stamps/repair.hash: $(3)/stamps/route.hash $$(ECO_INPUTS) $$($(1)_REPAIR_INPUTS) FORCE
	$$(call eco_stamp,$$($(1)_SETUP_MARGIN) $$($(1)_HOLD_MARGIN) $$(ECO_RC_FACTORS))

$(2)-repair: $(3)/results/5_eco.odb

$(3)/results/5_eco.odb: $(3)/stamps/repair.hash $(3)/results/5_route.odb
	rm -f $$@
	ECO_SETUP_MARGIN=$$($(1)_SETUP_MARGIN) ECO_HOLD_MARGIN=$$($(1)_HOLD_MARGIN) ECO_RC_FACTORS="$$(ECO_RC_FACTORS)" \
	    $$($(1)_ORFS) $$($(1)_ROUTE_SETTINGS) run RUN_SCRIPT=$$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null \
	    || { grep FAULT $(3)/logs/5_eco.log || tail -30 $(3)/logs/5_eco.log; exit 1; }
	@test -f $$@ || { grep FAULT $(3)/logs/5_eco.log || tail -30 $(3)/logs/5_eco.log; exit 1; }
	@sed -n '1,/^Faults/p' $(3)/reports/5_eco.rpt

# ------------------------------------------------------------------------------
# Final layout, GDS and record of the change
# ------------------------------------------------------------------------------

# The repaired layout stands in for the density fill step, as in the flow.
$(3)/results/6_final.def: $(3)/results/5_eco.odb
	cp $(3)/results/5_eco.odb $(3)/results/6_1_fill.odb
	$$($(1)_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report > $(3)/logs/6_final.log 2>&1 \
	    || { tail -30 $(3)/logs/6_final.log; exit 1; }

$(3)/results/6_final.gds: $(3)/results/6_final.def
	$$($(1)_ORFS) do-gds > $(3)/logs/6_gds.log 2>&1 || { tail -30 $(3)/logs/6_gds.log; exit 1; }

$(3)/results/eco_final.def: $(3)/results/6_final.gds
	cp $(3)/results/6_final.odb $(3)/results/eco_final.odb
	cp $(3)/results/6_final.v $(3)/results/eco_final.v
	cp $(3)/results/6_final.gds $(3)/results/eco_final.gds
	cp $(3)/results/6_final.def $$@

$(3)/reports/functional_eco.rpt: $(3)/results/eco_final.def flow/eco_changes.py
	$$(PYTHON) flow/eco_changes.py --start $(4).def --final $(3)/results/eco_final.def \
	    --cones $(3)/reports/functional_cones.rpt --swept $(3)/reports/eco_swept.txt \
	    --repair $(3)/reports/5_eco.rpt --out $$@
	@sed -n '1,/^Cells added/p' $$@

# ------------------------------------------------------------------------------
# Simulation of the final netlist against the patched synthesis
# ------------------------------------------------------------------------------

$(2)-check: $(3)/reports/functional_check.txt

$(3)/reports/functional_check.txt: $(3)/results/eco_final.def $(3)/synth/1_synth.v flow/functional_patch.py
	rm -f $$@.new
	for seed in $$(ECO_CHECK_SEEDS); do \
	    $$(PYTHON) flow/functional_patch.py --liberty $$(ECO_LIBERTY) --old $(5) \
	        --new $(3)/synth/1_synth.v --check $(3)/results/eco_final.v --seed $$$$seed >> $$@.new \
	        || { cat $$@.new; exit 1; }; \
	done
	$$(PYTHON) flow/functional_patch.py --liberty $$(ECO_LIBERTY) --old $(5) \
	    --new $(3)/synth/1_synth.v --check $(3)/results/eco_final.v --seed 6 --prove \
	    --work $(3)/objects/final_proof >> $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	@cat $$@

# ------------------------------------------------------------------------------
# Worst path of each timing class on the ECO layout
# ------------------------------------------------------------------------------

$(1)_CLASS_REPORTS = $$(foreach corner,slow fast,$(3)/reports/path_classes_$$(corner).txt)

$(2)-path-classes: $$($(1)_CLASS_REPORTS)
	@for report in $$($(1)_CLASS_REPORTS); do echo "== $$$$report"; sed -n '/^corner/,$$$$p' $$$$report; done

$(3)/reports/path_classes_%.txt: $(3)/results/eco_final.def flow/path_classes.tcl
	CLASS_CORNER=$$* CLASS_PARASITICS=extracted CLASS_LIBS="$$(CLASS_LIBS_$$*)" \
	CLASS_SPEF=$(3)/objects/path_classes_$$*.spef \
	    $$(call RUN_PNR_SCRIPT,flow/path_classes.tcl,$(3)/results/eco_final.odb,$$@)

# ------------------------------------------------------------------------------
# Except list of the sign-off configuration's frozen table
# ------------------------------------------------------------------------------

# The removed cells and new clock sinks come from the ECO run; the list is
# written into the configuration, which is committed with it.
$(2)-frozen-except: $(3)/reports/functional_eco.rpt flow/frozen_except.py
	$$(PYTHON) flow/frozen_except.py --swept $(3)/reports/eco_swept.txt \
	    --cones $(3)/reports/functional_cones.rpt --config $(9) $$($(1)_EXCEPT_SETTINGS)
endef

# ------------------------------------------------------------------------------
# Release 1.1 on release 1.0's layout
# ------------------------------------------------------------------------------

# The release-1.0 layout and its synthesized netlist come from the flow.
$(FLOW_RESULTS)/1_synth.v: $(FLOW_RESULTS)/1_synth.odb ;

$(eval $(call FUNCTIONAL_ECO_LEVEL,ECO,eco,$(ECO_BUILD),$(ECO_START),$(FLOW_RESULTS)/1_synth.v,$(ECO_RTL),$(NUM_CARRIERS),flow/functional_eco.tcl,signoff/trofa_fsync_eco.toml))

.PHONY: eco-layout
eco-layout: eco-sources $(ECO_REPORTS)/functional_eco.rpt eco-check
