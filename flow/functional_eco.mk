# ------------------------------------------------------------------------------
# functional_eco.mk  Release 1.1 as an ECO on the release-1.0 layout
# ------------------------------------------------------------------------------

ECO_BUILD     = build/eco
ECO_RESULTS   = $(ECO_BUILD)/results
ECO_REPORTS   = $(ECO_BUILD)/reports
ECO_OBJECTS   = $(ECO_BUILD)/objects
ECO_LOGS      = $(ECO_BUILD)/logs
ECO_STAMPS    = $(ECO_BUILD)/stamps
ECO_START     = $(FLOW_RESULTS)/6_final

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=eco WORK_HOME=$(ECO_BUILD) \
           RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_LOGS) REPORTS_DIR=$(ECO_REPORTS) \
           OBJECTS_DIR=$(ECO_OBJECTS) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
           NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE)

ECO_LIBERTY   = $(FLOW_SLOW_LIBS)

# Setup margin of the repair on placement parasitics, ahead of the route, for
# the routed wires and the slow corner's larger capacitance, which the
# estimate leaves out. At 0.4 ns the routed read-steering loop met with room
# and the SRAM read path stayed the worst (run r09).
ECO_PLACE_SETUP_MARGIN ?= 0.4
ECO_PLACE_INPUTS = $(FLOW_SETTINGS) flow/functional_eco.mk flow/functional_eco.tcl flow/spare_cells.tcl \
                   flow/global_route.tcl flow/modes.tcl constraints/func.sdc constraints/shift.sdc
ECO_ROUTE_INPUTS = $(FLOW_SETTINGS) flow/functional_route.tcl flow/global_route.tcl

.PHONY: eco-synth eco-cones eco-place eco-route eco-repair eco-layout eco-check eco-path-classes

# Stamps as in the flow: a stage is redone when the content of its inputs changes
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

eco-synth: $(ECO_BUILD)/synth/1_synth.v

# The patched RTL alone is synthesized, so a change of the bench or the model
# leaves the layout as it is.
$(ECO_RTL): $(ECO_BUILD)/stamps/sources.hash ;

$(ECO_STAMPS)/synth.hash: $(ECO_RTL) constraints/func.sdc tools/synth.tcl $(FLOW_SETTINGS) FORCE
	$(call eco_stamp,NUM_CARRIERS=$(NUM_CARRIERS))

$(ECO_BUILD)/synth/1_synth.v: $(ECO_STAMPS)/synth.hash
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_BUILD)/synth
	$(call SYNTHESIZE,$(ECO_BUILD)/synth,$(NUM_CARRIERS),$(FLOW_THREADS),$(ECO_RTL)) \
	    > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Start layout and changed cones
# ------------------------------------------------------------------------------

# The release-1.0 layout is built first where it is missing.
$(ECO_START).odb $(ECO_START).sdc: $(ECO_START).def ;
$(FLOW_RESULTS)/1_synth.v: $(FLOW_RESULTS)/1_synth.odb ;

$(ECO_STAMPS)/start.hash: $(ECO_START).odb $(ECO_START).sdc FORCE
	$(call eco_stamp)

$(ECO_RESULTS)/eco_start.odb: $(ECO_STAMPS)/start.hash
	@mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_LOGS)
	cp $(ECO_START).odb $@
	cp $(ECO_START).sdc $(ECO_RESULTS)/eco_start.sdc
	CONNECTIVITY=$(ECO_OBJECTS)/start_connectivity.txt \
	    $(call RUN_PNR_SCRIPT,flow/eco_connectivity.tcl,$@,$(ECO_LOGS)/start_connectivity.log)

eco-cones: $(ECO_OBJECTS)/functional_patch.txt

$(ECO_OBJECTS)/functional_patch.txt: $(ECO_BUILD)/synth/1_synth.v $(ECO_RESULTS)/eco_start.odb \
                                     $(FLOW_RESULTS)/1_synth.v flow/functional_patch.py
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) flow/functional_patch.py --liberty $(ECO_LIBERTY) --old $(FLOW_RESULTS)/1_synth.v \
	    --new $(ECO_BUILD)/synth/1_synth.v --layout $(ECO_OBJECTS)/start_connectivity.txt \
	    --work $(ECO_OBJECTS)/patch_proof --patch $@.new --report $(ECO_REPORTS)/functional_cones.rpt
	mv $@.new $@

# ------------------------------------------------------------------------------
# Patch, spares and placement
# ------------------------------------------------------------------------------

# Each step saves its database, and a run starts again at the first step
# whose inputs changed.
$(ECO_STAMPS)/place.hash: $(ECO_OBJECTS)/functional_patch.txt $(ECO_STAMPS)/start.hash $(ECO_PLACE_INPUTS) FORCE
	$(call eco_stamp,$(ECO_PLACE_SETUP_MARGIN))

eco-place: $(ECO_RESULTS)/eco_placed.odb

$(ECO_RESULTS)/eco_placed.odb: $(ECO_STAMPS)/place.hash
	rm -f $@
	ECO_PATCH=$(CURDIR)/$(ECO_OBJECTS)/functional_patch.txt ECO_PLACE_SETUP_MARGIN=$(ECO_PLACE_SETUP_MARGIN) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=eco_place > /dev/null
	@test -f $@ || { tail -30 $(ECO_LOGS)/eco_place.log; exit 1; }

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/route.hash: $(ECO_STAMPS)/place.hash $(ECO_ROUTE_INPUTS) FORCE
	$(call eco_stamp)

eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/route.hash $(ECO_RESULTS)/eco_placed.odb
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_route.tcl RUN_LOG_NAME_STEM=eco_route > /dev/null
	@test -f $@ || { tail -30 $(ECO_LOGS)/eco_route.log; exit 1; }

# ------------------------------------------------------------------------------
# Timing and electrical repair of the release-1.0 ECO stage
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/repair.hash: $(ECO_STAMPS)/route.hash $(ECO_INPUTS) FORCE
	$(call eco_stamp,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_RC_FACTORS))

eco-repair: $(ECO_RESULTS)/5_eco.odb

$(ECO_RESULTS)/5_eco.odb: $(ECO_STAMPS)/repair.hash $(ECO_RESULTS)/5_route.odb
	rm -f $@
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RC_FACTORS="$(ECO_RC_FACTORS)" \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null \
	    || { grep FAULT $(ECO_LOGS)/5_eco.log || tail -30 $(ECO_LOGS)/5_eco.log; exit 1; }
	@test -f $@ || { grep FAULT $(ECO_LOGS)/5_eco.log || tail -30 $(ECO_LOGS)/5_eco.log; exit 1; }
	@sed -n '1,/^Faults/p' $(ECO_REPORTS)/5_eco.rpt

# ------------------------------------------------------------------------------
# Final layout, GDS and record of the change
# ------------------------------------------------------------------------------

# The repaired layout stands in for the density fill step, as in the flow.
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_eco.odb
	cp $(ECO_RESULTS)/5_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO_LOGS)/6_final.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/6_final.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -30 $(ECO_LOGS)/6_gds.log; exit 1; }

$(ECO_RESULTS)/eco_final.def: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/eco_final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/eco_final.gds
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_REPORTS)/functional_eco.rpt: $(ECO_RESULTS)/eco_final.def flow/eco_changes.py
	$(PYTHON) flow/eco_changes.py --start $(ECO_START).def --final $(ECO_RESULTS)/eco_final.def \
	    --cones $(ECO_REPORTS)/functional_cones.rpt --swept $(ECO_REPORTS)/eco_swept.txt \
	    --repair $(ECO_REPORTS)/5_eco.rpt --out $@
	@sed -n '1,/^Cells added/p' $@

eco-layout: eco-sources $(ECO_REPORTS)/functional_eco.rpt eco-check

# ------------------------------------------------------------------------------
# Simulation of the final netlist against the patched synthesis
# ------------------------------------------------------------------------------

# Start values of other seeds than the patch search's, so that a net matched
# by chance there shows here. The write stages' frame-start rule is reached in
# only a few values of each seed, hence four of them, and the last run also
# proves the final netlist equal to the patched one with the registers cut.
ECO_CHECK_SEEDS ?= 2 3 4 5

eco-check: $(ECO_REPORTS)/functional_check.txt

$(ECO_REPORTS)/functional_check.txt: $(ECO_RESULTS)/eco_final.def $(ECO_BUILD)/synth/1_synth.v flow/functional_patch.py
	rm -f $@.new
	for seed in $(ECO_CHECK_SEEDS); do \
	    $(PYTHON) flow/functional_patch.py --liberty $(ECO_LIBERTY) --old $(FLOW_RESULTS)/1_synth.v \
	        --new $(ECO_BUILD)/synth/1_synth.v --check $(ECO_RESULTS)/eco_final.v --seed $$seed >> $@.new \
	        || { cat $@.new; exit 1; }; \
	done
	$(PYTHON) flow/functional_patch.py --liberty $(ECO_LIBERTY) --old $(FLOW_RESULTS)/1_synth.v \
	    --new $(ECO_BUILD)/synth/1_synth.v --check $(ECO_RESULTS)/eco_final.v --seed 6 --prove \
	    --work $(ECO_OBJECTS)/final_proof >> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# ------------------------------------------------------------------------------
# Worst path of each timing class on the ECO layout
# ------------------------------------------------------------------------------

ECO_CLASS_REPORTS = $(foreach corner,slow fast,$(ECO_REPORTS)/path_classes_$(corner).txt)

eco-path-classes: $(ECO_CLASS_REPORTS)
	@for report in $(ECO_CLASS_REPORTS); do echo "== $$report"; sed -n '/^corner/,$$p' $$report; done

$(ECO_REPORTS)/path_classes_%.txt: $(ECO_RESULTS)/eco_final.def flow/path_classes.tcl
	CLASS_CORNER=$* CLASS_PARASITICS=extracted CLASS_LIBS="$(CLASS_LIBS_$*)" \
	CLASS_SPEF=$(ECO_OBJECTS)/path_classes_$*.spef \
	    $(call RUN_PNR_SCRIPT,flow/path_classes.tcl,$(ECO_RESULTS)/eco_final.odb,$@)

# ------------------------------------------------------------------------------
# Except list of the sign-off configuration's frozen table
# ------------------------------------------------------------------------------

# The removed cells and new clock sinks come from the ECO run; the list is
# written into the configuration, which is committed with it.
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_REPORTS)/functional_eco.rpt flow/frozen_except.py
	$(PYTHON) flow/frozen_except.py --swept $(ECO_REPORTS)/eco_swept.txt \
	    --cones $(ECO_REPORTS)/functional_cones.rpt --config signoff/trofa_fsync_eco.toml
